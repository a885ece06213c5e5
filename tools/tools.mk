# Tool command lines

# Synthesis: top, then netlist, report folder, record length, sources
SYNTHESIZE = gatesyn tools/synthesis.tcl $(TOP)

# Equivalence: reference from the RTL without the scan outputs, then the proof in its own real folder
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_LIBS = $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,--lib $(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
REFERENCE = gatesyn ref --top $(TOP) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_LIBS) --remove-port scan_out
EQUIVALENCE_JOB = tools/equivalence.yaml
EQUIVALENCE = eqcheck --config job.yaml

# Place and route: one stage script
LAYOUT = laypnr -exit

# Pictures and other open-tool steps
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
PYTHON = python3

# Extraction of the routed DEF for the flow's timing, as sign-off extracts
export EXTRACT = openroad -exit -no_init -threads 1
