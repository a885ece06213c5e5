# Synthesis of the block

# Read the run's settings
# Words: top, netlist, report folder, record length, then the sources.
lassign $argv top netlist reports points_log2
set sources [lrange $argv 4 end]
file mkdir $reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Read the slow corner, the platform's standard cells first and the memories as macros after them
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layout views, so wires are estimated from the metal stack
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Keep scan flops for scan replacement, and leave out cells the layout can't use
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep register names and polarity
# Every register keeps its name and its true polarity, so the bit-slice script, scan and the equivalence proof find them,
# and the per-group enable copies of the FFT are not merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top $top -parameter POINTS_LOG2=$points_log2 {*}$sources
# The constraints take the functional period from PERIOD. A line the synthesis tool can't run is only a warning,
# so a missing period is stopped here rather than leaving the clock undefined.
if {![info exists ::env(PERIOD)] || ![string is double -strict $::env(PERIOD)]} {
    error "synthesis: PERIOD names no functional period"
}
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build and write
synthesize -effort medium -stages $reports/stages
write_netlist -flat $netlist

# Report
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
