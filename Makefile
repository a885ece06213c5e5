# Vireo-RPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

# Size of the build
# The base (256 points) is laid out at the 144 MHz grade's period, which serves 120 MHz sockets too. The 512-point
# derivative is laid out at 120 MHz. The functional constraints read the period as PERIOD, and the layout scripts
# read the top as FLOW_DESIGN. Each size's top is its own file, and the 512-point top is derived from the base's.
TOP ?= vireo_rpu
ifeq ($(TOP),vireo_rpu)
POINTS_LOG2 ?= 8
FLOW_PERIOD ?= 6.944
BUILD ?= build/flow
PIN_TABLE = flow/pin_positions.csv
DECAP_TILES = flow/decap_tiles.csv
else ifeq ($(TOP),vireo_rpu_p512)
POINTS_LOG2 ?= 9
FLOW_PERIOD ?= 8.333
BUILD ?= build/p512
MEMORIES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
PIN_TABLE = $(BUILD)/pin_positions.csv
DECAP_TILES = flow/decap_tiles_p512.csv
else
$(error TOP is $(TOP), which names no size: use vireo_rpu or vireo_rpu_p512)
endif
export PERIOD := $(FLOW_PERIOD)
export FLOW_DESIGN := $(TOP)
RTL ?= $(sort $(filter-out rtl/vireo_rpu%.sv,$(wildcard rtl/*.sv)) rtl/$(TOP).sv)
export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_THREADS ?= 8
$(shell mkdir -p $(BUILD)/logs)

# Content stamps
# Each input has a stamp that holds its checksum. The stamp is rewritten only when the checksum changes, so a stage
# runs again when the content of an input changes and not when only its date does.
STAMPS = $(BUILD)/stamps
sums = $(foreach file,$(1),$(STAMPS)/$(file).sum)

.PHONY: always
$(STAMPS)/%.sum: % always
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; echo "stamp: $< changed"; fi

# Record the build settings as a file, so a change of record length or period counts as a changed input
$(BUILD)/settings.mk: always
	@printf 'TOP = %s\nPOINTS_LOG2 = %s\nFLOW_PERIOD = %s\n' "$(TOP)" "$(POINTS_LOG2)" "$(FLOW_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SETTINGS = flow/settings.tcl flow/reset_tree.tcl constraints/func.sdc $(BUILD)/settings.mk
NETLIST = $(BUILD)/synth/$(TOP).v
ROUTED = $(BUILD)/route/$(TOP).odb
ROUTED_DEF = $(BUILD)/route/$(TOP).def
GDS = $(BUILD)/final/$(TOP).gds
FLOORPLAN_DEF = $(BUILD)/$(TOP).floorplan.def
PLACED_DEF = $(BUILD)/$(TOP).placed.def
PLACED_NETLIST = $(BUILD)/$(TOP).placed.v

.PHONY: all synth floorplan place clock_tree global_route route eco fill final gds counts picture check_floorplan \
    equivalence clean_flow

all: gds $(FLOORPLAN_DEF) picture check_floorplan

synth: $(NETLIST)
floorplan: $(BUILD)/6_grid.odb
place: $(BUILD)/10_repair.odb
clock_tree: $(BUILD)/11_clock_tree.odb
global_route: $(BUILD)/12_global_route.odb
route: $(BUILD)/13_detailed_route.odb
eco: $(BUILD)/14_eco.odb
fill: $(BUILD)/15_fill.odb
final: $(ROUTED)
gds: $(GDS)

# Synthesis
$(NETLIST): $(call sums,$(RTL) constraints/func.sdc tools/synthesis.tcl $(BUILD)/settings.mk)
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $@ $(BUILD)/synth $(POINTS_LOG2) $(RTL) 2>&1 | tee $(BUILD)/logs/1_synth.log

# Layout stages, each reading the database of the one before
# Words: stage, database read, script.
define layout_stage
$(BUILD)/$(1).odb: $(call sums,$(2) $(3) $(SETTINGS))
	$$(LAYOUT) $(3) 2>&1 | tee $(BUILD)/logs/$(1).log
endef

$(eval $(call layout_stage,2_floorplan,$(NETLIST),flow/floorplan.tcl))
$(eval $(call layout_stage,3_macros,$(BUILD)/2_floorplan.odb,flow/macros.tcl))
$(eval $(call layout_stage,4_pins,$(BUILD)/3_macros.odb $(PIN_TABLE),flow/pins.tcl))
$(eval $(call layout_stage,5_scan,$(BUILD)/4_pins.odb,flow/scan_replace.tcl))
$(eval $(call layout_stage,6_grid,$(BUILD)/5_scan.odb,flow/grid.tcl))
$(eval $(call layout_stage,7_fft,$(BUILD)/6_grid.odb,flow/place_fft.tcl))
$(eval $(call layout_stage,7_ports,$(BUILD)/7_fft.odb,flow/place_ports.tcl))
$(eval $(call layout_stage,8_global,$(BUILD)/7_ports.odb,flow/global_place.tcl))
$(eval $(call layout_stage,8_spares,$(BUILD)/8_global.odb,flow/spares.tcl))
$(eval $(call layout_stage,9_stitch,$(BUILD)/8_spares.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,10_repair,$(BUILD)/9_stitch.odb,flow/repair.tcl))
$(eval $(call layout_stage,11_clock_tree,$(BUILD)/10_repair.odb,flow/clock_tree.tcl))
$(eval $(call layout_stage,12_global_route,$(BUILD)/11_clock_tree.odb,flow/global_route.tcl))
$(eval $(call layout_stage,13_detailed_route,$(BUILD)/12_global_route.odb flow/decap.tcl $(wildcard $(DECAP_TILES)),flow/detailed_route.tcl))
$(eval $(call layout_stage,14_eco,$(BUILD)/13_detailed_route.odb constraints/shift.sdc,flow/eco.tcl))
$(eval $(call layout_stage,15_fill,$(BUILD)/14_eco.odb,flow/fill.tcl))

# Outline at 52% and 1.6:1 from the synthesized netlist's scan-inserted cells and macros
.PHONY: outline
outline: $(NETLIST)
	$(LAYOUT) scripts/outline.tcl 2>&1 | tee $(BUILD)/logs/outline.log

# Scan-inserted floorplan before placement, for the starting utilization
$(FLOORPLAN_DEF): $(call sums,$(BUILD)/6_grid.odb scripts/floorplan_def.tcl)
	$(LAYOUT) scripts/floorplan_def.tcl 2>&1 | tee $(BUILD)/logs/floorplan_def.log

# Pin table of the derivative, spread along its outline
$(BUILD)/pin_positions.csv: $(call sums,flow/settings.tcl scripts/pin_plan.tcl $(BUILD)/settings.mk)
	$(LAYOUT) scripts/pin_plan.tcl 2>&1 | tee $(BUILD)/logs/pin_plan.log

# Placed layout written beside the placement repair database
$(PLACED_DEF) $(PLACED_NETLIST) $(BUILD)/fft_sites.csv: $(BUILD)/10_repair.odb ;

# Routed database, DEF and netlist, and the timing of the extracted wires
$(ROUTED): $(call sums,$(BUILD)/15_fill.odb flow/final.tcl $(SETTINGS))
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD)/logs/16_final.log
$(ROUTED_DEF) $(BUILD)/route/$(TOP).v: $(ROUTED) ;

# GDS merged from the routed DEF, the kit's cells and the memories' layouts
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_256x16_c2_bm_bist
view = $(if $(wildcard $(PLATFORM)/$(1)/$(2).$(1)),$(PLATFORM)/$(1)/$(2).$(1),$(SRAM_VIEWS)/$(1)/$(2).$(1))
$(GDS): $(call sums,$(ROUTED_DEF) scripts/merge_gds.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/merge_gds.py --def $(ROUTED_DEF) --map $(PLATFORM)/sg13g2.map \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory)) --gds $(call view,gds,$(memory))) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' \
	    --out $@ 2>&1 | tee $(BUILD)/logs/16_gds.log

# Floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/7_fft.odb $(BUILD)/10_repair.odb
	CHECK_STAGE=floorplan $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_placed.log

# Spare cell faults planted in copies of a placed database, each with the finding that the check must give
SPARE_FAULT_DB ?= $(BUILD)/10_repair.odb
SPARE_FAULT_BUILD = $(abspath $(BUILD))/spare_fault
SPARE_FAULTS = flop_removed reset_tied halo_entered column_entered tie_removed used_moved gate_opened flop_ungated \
    gate_scan_tied group_overfull
finding_flop_removed = spare_05 has no flop
finding_reset_tied = spare_05_flop: RESET_B tied off by fault_reset_tie
finding_halo_entered = spare_05 lies in the halo
finding_column_entered = spare_05 has 1 cells in a bit-slice column
finding_tie_removed = spare_05_or2: A is open
finding_used_moved = spare_05_nand2 lies outside spare_05
finding_gate_opened = GATE tied high with no spare flop in use
finding_flop_ungated = spare_05_flop: CLK comes from the free-running clock, not a spare gate
finding_gate_scan_tied = SCE is off the scan_en tree
finding_group_overfull = spare flops, over 8
SPARE_CHECK = CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl
.PHONY: check_spares_fault
check_spares_fault:
	rm -rf $(SPARE_FAULT_BUILD) && mkdir -p $(SPARE_FAULT_BUILD)
	CHECK_DB=$(abspath $(SPARE_FAULT_DB)) $(SPARE_CHECK) > $(SPARE_FAULT_BUILD)/good.log 2>&1 \
	    || { grep '^MISS' $(SPARE_FAULT_BUILD)/good.log; echo "check_spares_fault: the good database fails"; exit 1; }
	@echo "check_spares_fault: good: $$(tail -n 1 $(SPARE_FAULT_BUILD)/good.log)"
	@status=0; \
	$(foreach fault,$(SPARE_FAULTS), \
	    if ! SPARE_FAULT=$(fault) SPARE_FAULT_DB=$(abspath $(SPARE_FAULT_DB)) SPARE_FAULT_OUT=$(SPARE_FAULT_BUILD)/$(fault).odb \
	        $(LAYOUT) scripts/spare_fault.tcl > $(SPARE_FAULT_BUILD)/$(fault).plant.log 2>&1; then \
	        echo "check_spares_fault: $(fault): could not be planted"; status=1; \
	    elif CHECK_DB=$(SPARE_FAULT_BUILD)/$(fault).odb $(SPARE_CHECK) > $(SPARE_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "check_spares_fault: $(fault): the check passed"; status=1; \
	    elif ! grep -qF '$(finding_$(fault))' $(SPARE_FAULT_BUILD)/$(fault).log; then \
	        echo "check_spares_fault: $(fault): failed without the expected finding"; status=1; \
	    else \
	        echo "check_spares_fault: $(fault): failed with '$(finding_$(fault))'"; \
	    fi;) \
	echo "check_spares_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Clock arrival and scan shift timing of the spare flops on the routed database with its extracted wires
# SPARE_CLOCK_DB names another database, and an empty SPARE_CLOCK_SPEF estimates its wires from placement.
.PHONY: spare_clock
spare_clock: $(ROUTED)
	SPARE_CLOCK_DB='$(or $(SPARE_CLOCK_DB),$(ROUTED))' SPARE_CLOCK_SPEF='$(if $(SPARE_CLOCK_DB),$(SPARE_CLOCK_SPEF),$(BUILD)/route/$(TOP))' \
	    $(LAYOUT) scripts/spare_clock.tcl 2>&1 | tee $(BUILD)/logs/spare_clock.log

# The spare clock report on the built tree, with the estimated wires, and on a copy of it whose spare gate reads the
# net under the tree's root, which it must fail
SPARE_CLOCK_FAULT_DB ?= $(BUILD)/11_clock_tree.odb
.PHONY: check_spare_clock_fault
check_spare_clock_fault:
	rm -rf $(SPARE_FAULT_BUILD)/clock && mkdir -p $(SPARE_FAULT_BUILD)/clock
	SPARE_CLOCK_DB=$(abspath $(SPARE_CLOCK_FAULT_DB)) SPARE_CLOCK_SPEF= $(LAYOUT) scripts/spare_clock.tcl \
	    > $(SPARE_FAULT_BUILD)/clock/good.log 2>&1 \
	    || { grep 'MISS' $(SPARE_FAULT_BUILD)/clock/good.log; echo "check_spare_clock_fault: the good database fails"; exit 1; }
	@echo "check_spare_clock_fault: good: $$(tail -n 1 $(SPARE_FAULT_BUILD)/clock/good.log)"
	SPARE_FAULT=branch_early SPARE_FAULT_DB=$(abspath $(SPARE_CLOCK_FAULT_DB)) SPARE_FAULT_OUT=$(SPARE_FAULT_BUILD)/clock/branch_early.odb \
	    $(LAYOUT) scripts/spare_fault.tcl > $(SPARE_FAULT_BUILD)/clock/branch_early.plant.log 2>&1 \
	    || { echo "check_spare_clock_fault: branch_early: could not be planted"; exit 1; }
	@if SPARE_CLOCK_DB=$(SPARE_FAULT_BUILD)/clock/branch_early.odb SPARE_CLOCK_SPEF= $(LAYOUT) scripts/spare_clock.tcl \
	    > $(SPARE_FAULT_BUILD)/clock/branch_early.log 2>&1; then \
	    echo "check_spare_clock_fault: branch_early: the report passed"; exit 1; \
	elif ! grep -q 'MISS .*spare flops arrive over' $(SPARE_FAULT_BUILD)/clock/branch_early.log; then \
	    echo "check_spare_clock_fault: branch_early: failed without the expected finding"; exit 1; \
	fi
	@echo "check_spare_clock_fault: branch_early: failed with '$$(grep -m 1 'MISS' $(SPARE_FAULT_BUILD)/clock/branch_early.log | sed 's/^spare clock: //')'"
	@echo "check_spare_clock_fault: PASS"

# Timing of a grade on any database, by unit and path class
# GRADE_SPEF is the prefix of PREFIX_slow.spef and PREFIX_fast.spef. Left empty, the wires are estimated from placement.
.PHONY: grade_timing
grade_timing:
	GRADE_DB='$(GRADE_DB)' GRADE_SPEF='$(GRADE_SPEF)' GRADE_CLOCKS='$(GRADE_CLOCKS)' PERIOD='$(PERIOD)' \
	    GRADE_OUT='$(GRADE_OUT)' $(LAYOUT) scripts/grade_timing.tcl 2>&1 | tee $(BUILD)/logs/grade_timing.log

# Lead of each clock gate over its registers at both corners, its enable slack and the tree's buffers by part
# GATE_LEADS_DB names another database, with GATE_LEADS_SPEF the prefix of its PREFIX_slow.spef and PREFIX_fast.spef.
GATE_LEADS_DB ?=
GATE_LEADS_SPEF ?=
GATE_LEADS_OUT ?= $(BUILD)/gate_leads
.PHONY: gate_leads
gate_leads: $(if $(GATE_LEADS_DB),,$(ROUTED))
	GATE_LEADS_DB='$(or $(GATE_LEADS_DB),$(ROUTED))' \
	    GATE_LEADS_SPEF='$(if $(GATE_LEADS_DB),$(GATE_LEADS_SPEF),$(BUILD)/route/$(TOP))' \
	    GATE_LEADS_OUT='$(abspath $(GATE_LEADS_OUT))' PERIOD='$(PERIOD)' \
	    $(LAYOUT) scripts/gate_leads.tcl 2>&1 | tee $(BUILD)/logs/gate_leads.log

# The gate lead report on a good database and on faulted inputs, each of which it must stop on with the expected message
# A missing database or SPEF is named directly. The other faults are planted in copies of the database, one with the
# peak list's entry gate's GCLK open and one with that gate renamed as a spare gate, which loses its enable check.
GATE_LEADS_FAULT_DB ?= $(ROUTED)
GATE_LEADS_FAULT_SPEF ?= $(BUILD)/route/$(TOP)
GATE_LEADS_FAULT_GATE = u_peak.u_list.u_entry_gate.u_cell
GATE_LEADS_FAULT_BUILD = $(abspath $(BUILD))/gate_leads_fault
GATE_LEADS_FAULTS = database_missing spef_missing gclk_open gate_as_spare
finding_database_missing = GATE_LEADS_DB $(GATE_LEADS_FAULT_BUILD)/none.odb does not exist
finding_spef_missing = GATE_LEADS_SPEF names $(GATE_LEADS_FAULT_BUILD)/none_slow.spef, which does not exist
finding_gclk_open = $(GATE_LEADS_FAULT_GATE) drives no net from GCLK, so its registers can't be found
finding_gate_as_spare = the enable of spare_gate_99 has no timing check at GATE
GATE_LEADS_PLANTED = gclk_open gate_as_spare
fault_db_database_missing = $(GATE_LEADS_FAULT_BUILD)/none.odb
fault_db_spef_missing = $(abspath $(GATE_LEADS_FAULT_DB))
fault_db_gclk_open = $(GATE_LEADS_FAULT_BUILD)/gclk_open.odb
fault_db_gate_as_spare = $(GATE_LEADS_FAULT_BUILD)/gate_as_spare.odb
fault_spef_spef_missing = $(GATE_LEADS_FAULT_BUILD)/none
fault_spef_gate_as_spare = $(GATE_LEADS_FAULT_BUILD)/gate_as_spare
GATE_LEADS_RUN = PERIOD='$(PERIOD)' $(LAYOUT) scripts/gate_leads.tcl
.PHONY: check_gate_leads_fault
check_gate_leads_fault:
	rm -rf $(GATE_LEADS_FAULT_BUILD) && mkdir -p $(GATE_LEADS_FAULT_BUILD)
	GATE_LEADS_DB=$(abspath $(GATE_LEADS_FAULT_DB)) GATE_LEADS_SPEF=$(abspath $(GATE_LEADS_FAULT_SPEF)) \
	    GATE_LEADS_OUT=$(GATE_LEADS_FAULT_BUILD)/good $(GATE_LEADS_RUN) > $(GATE_LEADS_FAULT_BUILD)/good.log 2>&1 \
	    || { tail -n 3 $(GATE_LEADS_FAULT_BUILD)/good.log; echo "check_gate_leads_fault: the good database fails"; exit 1; }
	@echo "check_gate_leads_fault: good: $$(grep -c . $(GATE_LEADS_FAULT_BUILD)/good.csv) lines in good.csv"
	@status=0; \
	$(foreach fault,$(GATE_LEADS_FAULTS), \
	    if $(if $(filter $(fault),$(GATE_LEADS_PLANTED)),!,false &&) GATE_LEADS_FAULT=$(fault) \
	        GATE_LEADS_FAULT_GATE=$(GATE_LEADS_FAULT_GATE) GATE_LEADS_FAULT_DB=$(abspath $(GATE_LEADS_FAULT_DB)) \
	        GATE_LEADS_FAULT_SPEF=$(abspath $(GATE_LEADS_FAULT_SPEF)) GATE_LEADS_FAULT_OUT=$(GATE_LEADS_FAULT_BUILD)/$(fault) \
	        $(LAYOUT) scripts/gate_leads_fault.tcl > $(GATE_LEADS_FAULT_BUILD)/$(fault).plant.log 2>&1; then \
	        echo "check_gate_leads_fault: $(fault): could not be planted"; status=1; \
	    elif GATE_LEADS_DB=$(fault_db_$(fault)) GATE_LEADS_SPEF=$(or $(fault_spef_$(fault)),$(abspath $(GATE_LEADS_FAULT_SPEF))) \
	        GATE_LEADS_OUT=$(GATE_LEADS_FAULT_BUILD)/$(fault) \
	        $(GATE_LEADS_RUN) > $(GATE_LEADS_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "check_gate_leads_fault: $(fault): the report passed"; status=1; \
	    elif ! grep -qF "gate leads: $(finding_$(fault))" $(GATE_LEADS_FAULT_BUILD)/$(fault).log; then \
	        echo "check_gate_leads_fault: $(fault): failed without the expected message"; status=1; \
	    elif [ -e $(GATE_LEADS_FAULT_BUILD)/$(fault).csv ]; then \
	        echo "check_gate_leads_fault: $(fault): failed but wrote $(fault).csv"; status=1; \
	    else \
	        echo "check_gate_leads_fault: $(fault): failed with '$(finding_$(fault))'"; \
	    fi;) \
	echo "check_gate_leads_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Transition of every net at both corners by class, the longest nets, and the scan port trees and tie nets that the
# case analysis hides
# TRANSITION_DB names another database, with TRANSITION_SPEF the prefix of its PREFIX_slow.spef and PREFIX_fast.spef,
# or empty to estimate the wires from placement. TRANSITION_LIMIT replaces the limit of the constraints.
TRANSITION_DB ?=
TRANSITION_SPEF ?=
TRANSITION_LIMIT ?=
TRANSITION_OUT ?= $(BUILD)/transition
.PHONY: transition_report
transition_report: $(if $(TRANSITION_DB),,$(ROUTED))
	TRANSITION_DB='$(abspath $(or $(TRANSITION_DB),$(ROUTED)))' \
	    TRANSITION_SPEF='$(if $(TRANSITION_DB),$(if $(TRANSITION_SPEF),$(abspath $(TRANSITION_SPEF))),$(abspath $(BUILD)/route/$(TOP)))' \
	    TRANSITION_LIMIT='$(TRANSITION_LIMIT)' TRANSITION_OUT='$(abspath $(TRANSITION_OUT))' PERIOD='$(PERIOD)' \
	    $(LAYOUT) scripts/transition_report.tcl 2>&1 | tee $(BUILD)/logs/transition_report.log

# The transition report on a good database and on bad inputs, each of which must stop it with the expected message
# The low limit of 0.1 ns lies far under what the scan_en tree's buffers give on their long nets. The planted fault
# renames stage 3's registers in a copy of the database, which leaves the FFT hop class empty, and runs on wires
# estimated from placement, since the SPEF names the old instances. TRANSITION_FAULT_LIMIT sets the good run's limit
# where the constraints' limit fails the layout.
TRANSITION_FAULT_DB ?= $(ROUTED)
TRANSITION_FAULT_SPEF ?= $(BUILD)/route/$(TOP)
TRANSITION_FAULT_LIMIT ?=
TRANSITION_FAULT_BUILD = $(abspath $(BUILD))/transition_fault
TRANSITION_FAULTS = database_missing spef_missing limit_unreadable limit_low hop_missing
TRANSITION_PLANTED = hop_missing
TRANSITION_REPORTED = limit_low
finding_transition_database_missing = TRANSITION_DB $(TRANSITION_FAULT_BUILD)/none.odb does not exist
finding_transition_spef_missing = TRANSITION_SPEF names $(TRANSITION_FAULT_BUILD)/none_slow.spef, which does not exist
finding_transition_limit_unreadable = TRANSITION_LIMIT fast is no time in ns
finding_transition_limit_low = scan_en tree level
finding_transition_hop_missing = the FFT hop class is empty
transition_db_database_missing = $(TRANSITION_FAULT_BUILD)/none.odb
transition_db_hop_missing = $(TRANSITION_FAULT_BUILD)/hop_missing.odb
transition_spef_spef_missing = $(TRANSITION_FAULT_BUILD)/none
transition_spef_hop_missing = none
transition_limit_limit_unreadable = fast
transition_limit_limit_low = 0.1
TRANSITION_RUN = PERIOD='$(PERIOD)' $(LAYOUT) scripts/transition_report.tcl
.PHONY: check_transition_report_fault
check_transition_report_fault:
	rm -rf $(TRANSITION_FAULT_BUILD) && mkdir -p $(TRANSITION_FAULT_BUILD)
	TRANSITION_DB=$(abspath $(TRANSITION_FAULT_DB)) TRANSITION_SPEF=$(abspath $(TRANSITION_FAULT_SPEF)) \
	    TRANSITION_LIMIT='$(TRANSITION_FAULT_LIMIT)' TRANSITION_OUT=$(TRANSITION_FAULT_BUILD)/good $(TRANSITION_RUN) \
	    > $(TRANSITION_FAULT_BUILD)/good.log 2>&1 \
	    || { grep '^MISS' $(TRANSITION_FAULT_BUILD)/good.log; echo "check_transition_report_fault: the good database fails"; exit 1; }
	@echo "check_transition_report_fault: good: $$(tail -n 1 $(TRANSITION_FAULT_BUILD)/good.log | sed 's/^transition report: //')," \
	    "$$(grep -m 1 '^limit' $(TRANSITION_FAULT_BUILD)/good/transition.rpt)"
	@status=0; \
	$(foreach fault,$(TRANSITION_FAULTS), \
	    if $(if $(filter $(fault),$(TRANSITION_PLANTED)),!,false &&) TRANSITION_FAULT=$(fault) \
	        TRANSITION_FAULT_DB=$(abspath $(TRANSITION_FAULT_DB)) TRANSITION_FAULT_OUT=$(transition_db_$(fault)) \
	        $(LAYOUT) scripts/transition_fault.tcl > $(TRANSITION_FAULT_BUILD)/$(fault).plant.log 2>&1; then \
	        echo "check_transition_report_fault: $(fault): could not be planted"; status=1; \
	    elif TRANSITION_DB=$(or $(transition_db_$(fault)),$(abspath $(TRANSITION_FAULT_DB))) \
	        TRANSITION_SPEF=$(if $(filter none,$(transition_spef_$(fault))),,$(or $(transition_spef_$(fault)),$(abspath $(TRANSITION_FAULT_SPEF)))) \
	        TRANSITION_LIMIT='$(or $(transition_limit_$(fault)),$(TRANSITION_FAULT_LIMIT))' \
	        TRANSITION_OUT=$(TRANSITION_FAULT_BUILD)/$(fault) \
	        $(TRANSITION_RUN) > $(TRANSITION_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "check_transition_report_fault: $(fault): the report passed"; status=1; \
	    elif ! grep -qF "MISS  transition report: $(finding_transition_$(fault))" $(TRANSITION_FAULT_BUILD)/$(fault).log; then \
	        echo "check_transition_report_fault: $(fault): failed without the expected message"; status=1; \
	    elif $(if $(filter $(fault),$(TRANSITION_REPORTED)),[ ! -s,[ -e) $(TRANSITION_FAULT_BUILD)/$(fault)/transition.rpt ]; then \
	        echo "check_transition_report_fault: $(fault): $(if $(filter $(fault),$(TRANSITION_REPORTED)),wrote no report,failed but wrote a report)"; \
	        status=1; \
	    else \
	        echo "check_transition_report_fault: $(fault): failed with" \
	            "'$$(grep -m 1 -F "MISS  transition report: $(finding_transition_$(fault))" $(TRANSITION_FAULT_BUILD)/$(fault).log)'"; \
	    fi;) \
	echo "check_transition_report_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Reset assertion from the synchronizer through the port registers' clear pins to packet_ready, report_valid and
# report_data, setup and hold at each grade of the size, one corner a session, into RESET_OUT
# RESET_DB names another database, with RESET_SPEF the prefix of its PREFIX_slow.spef and PREFIX_fast.spef.
RESET_DB ?=
RESET_SPEF ?=
RESET_PERIODS ?= $(if $(filter vireo_rpu,$(TOP)),6.944 8.333,8.333)
RESET_OUT ?= $(BUILD)/reset_assertion
RESET_SECTIONS = $(foreach period,$(RESET_PERIODS),$(period)_slow $(period)_fast)
.PHONY: reset_assertion reset_assertion_report
reset_assertion: $(if $(RESET_DB),,$(ROUTED))
	rm -rf $(RESET_OUT) && mkdir -p $(RESET_OUT)
	status=0; \
	for section in $(RESET_SECTIONS); do \
	    RESET_DB='$(abspath $(or $(RESET_DB),$(ROUTED)))' \
	        RESET_SPEF='$(if $(RESET_DB),$(if $(RESET_SPEF),$(abspath $(RESET_SPEF))),$(abspath $(BUILD)/route/$(TOP)))' \
	        RESET_OUT='$(abspath $(RESET_OUT))' PERIOD=$${section%_*} RESET_CORNER=$${section##*_} \
	        $(LAYOUT) scripts/reset_assertion.tcl 2>&1 | tee $(BUILD)/logs/reset_assertion_$$section.log || status=1; \
	done; \
	$(MAKE) --no-print-directory reset_assertion_report || status=1; \
	exit $$status

# Gather the sections into one report with a line for each grade and corner
# A session that stopped wrote no section, and a section without its result line was cut short, so both fail.
reset_assertion_report:
	@status=0; \
	report=$(RESET_OUT)/reset_assertion.rpt; \
	echo "Reset assertion of $(or $(RESET_DB),$(ROUTED)), periods $(RESET_PERIODS) ns" > $$report; \
	for section in $(RESET_SECTIONS); do \
	    file=$(RESET_OUT)/$$section.rpt; \
	    result=$$(tail -n 1 $$file 2>/dev/null | sed -n 's/^result \(PASS\|FAIL\) /\1 /p'); \
	    if [ ! -s $$file ]; then \
	        result="FAIL $${section%_*} ns, $${section##*_} corner: no report section"; \
	    elif [ -z "$$result" ]; then \
	        result="FAIL $${section%_*} ns, $${section##*_} corner: the section has no result line"; \
	    fi; \
	    [ -s $$file ] && { echo; cat $$file; } >> $$report; \
	    case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	    echo "reset_assertion: $$result" | tee -a $(RESET_OUT)/summary.txt; \
	done; \
	{ echo; echo "Summary"; cat $(RESET_OUT)/summary.txt; } >> $$report; \
	rm $(RESET_OUT)/summary.txt; \
	echo "reset_assertion: $$([ $$status = 0 ] && echo PASS || echo FAIL), written to $$report"; \
	exit $$status

# The reset assertion check on a good session and on bad inputs, each of which must fail it with its message
# The short period leaves the clear paths far over their budgets at the slow corner, and RESET_CLEAR_ARCS=0 leaves
# the timer's preset and clear arcs off, so that no path through a clear pin reaches a port. The last fault gathers
# the good session's section alone, as if the fast corner's session had stopped.
RESET_FAULT_DB ?= $(ROUTED)
RESET_FAULT_SPEF ?= $(BUILD)/route/$(TOP)
RESET_FAULT_BUILD = $(abspath $(BUILD))/reset_assertion_fault
RESET_FAULTS = database_missing spef_missing period_short arcs_off
RESET_REPORTED = period_short
finding_reset_database_missing = RESET_DB $(RESET_FAULT_BUILD)/none.odb does not exist
finding_reset_spef_missing = RESET_SPEF names $(RESET_FAULT_BUILD)/none_slow.spef, which does not exist
finding_reset_period_short = MISS  packet_ready setup slack -
finding_reset_arcs_off = no max path through a preset or clear pin reaches packet_ready
finding_reset_section_missing = FAIL $(FLOW_PERIOD) ns, fast corner: no report section
reset_db_database_missing = $(RESET_FAULT_BUILD)/none.odb
reset_spef_spef_missing = $(RESET_FAULT_BUILD)/none
reset_period_period_short = 5.0
reset_arcs_arcs_off = 0
RESET_RUN = RESET_CORNER=slow $(LAYOUT) scripts/reset_assertion.tcl
.PHONY: check_reset_assertion_fault
check_reset_assertion_fault:
	rm -rf $(RESET_FAULT_BUILD) && mkdir -p $(RESET_FAULT_BUILD)/good
	RESET_DB=$(abspath $(RESET_FAULT_DB)) RESET_SPEF=$(abspath $(RESET_FAULT_SPEF)) RESET_OUT=$(RESET_FAULT_BUILD)/good \
	    PERIOD=$(FLOW_PERIOD) $(RESET_RUN) > $(RESET_FAULT_BUILD)/good.log 2>&1 \
	    || { grep '^reset assertion: \(MISS\|FAIL\)' $(RESET_FAULT_BUILD)/good.log; \
	        echo "check_reset_assertion_fault: the good database fails"; exit 1; }
	@echo "check_reset_assertion_fault: good: $$(tail -n 1 $(RESET_FAULT_BUILD)/good.log | sed 's/^reset assertion: //')"
	@status=0; \
	$(foreach fault,$(RESET_FAULTS), \
	    mkdir -p $(RESET_FAULT_BUILD)/$(fault); \
	    if RESET_DB=$(or $(reset_db_$(fault)),$(abspath $(RESET_FAULT_DB))) \
	        RESET_SPEF=$(or $(reset_spef_$(fault)),$(abspath $(RESET_FAULT_SPEF))) \
	        RESET_OUT=$(RESET_FAULT_BUILD)/$(fault) PERIOD=$(or $(reset_period_$(fault)),$(FLOW_PERIOD)) \
	        RESET_CLEAR_ARCS=$(or $(reset_arcs_$(fault)),1) \
	        $(RESET_RUN) > $(RESET_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "check_reset_assertion_fault: $(fault): the check passed"; status=1; \
	    elif ! grep -qF "$(finding_reset_$(fault))" $(RESET_FAULT_BUILD)/$(fault).log; then \
	        echo "check_reset_assertion_fault: $(fault): failed without the expected message"; status=1; \
	    elif [ $(if $(filter $(fault),$(RESET_REPORTED)),-z,-n) "$$(ls $(RESET_FAULT_BUILD)/$(fault))" ]; then \
	        echo "check_reset_assertion_fault: $(fault): $(if $(filter $(fault),$(RESET_REPORTED)),wrote no section,failed but wrote a section)"; \
	        status=1; \
	    else \
	        echo "check_reset_assertion_fault: $(fault): failed with" \
	            "'$$(grep -m 1 -F "$(finding_reset_$(fault))" $(RESET_FAULT_BUILD)/$(fault).log | sed 's/^reset assertion: //')'"; \
	    fi;) \
	if $(MAKE) --no-print-directory reset_assertion_report RESET_OUT=$(RESET_FAULT_BUILD)/good RESET_PERIODS=$(FLOW_PERIOD) \
	    > $(RESET_FAULT_BUILD)/section_missing.log 2>&1; then \
	    echo "check_reset_assertion_fault: section_missing: the report passed"; status=1; \
	elif ! grep -qF "$(finding_reset_section_missing)" $(RESET_FAULT_BUILD)/section_missing.log; then \
	    echo "check_reset_assertion_fault: section_missing: failed without the expected message"; status=1; \
	else \
	    echo "check_reset_assertion_fault: section_missing: failed with '$(finding_reset_section_missing)'"; \
	fi; \
	echo "check_reset_assertion_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Equivalence of the placed netlist with the RTL, or of another given as EQUIVALENCE_NETLIST
# The proof refuses paths through links, so it runs in the build folder's real path with its inputs one level down.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL) > $(BUILD)/logs/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|KIT|$(KIT)|g' -e 's|PLATFORM|$(PLATFORM)|g' -e 's|TOP|$(TOP)|g' -e 's|THREADS|$(FLOW_THREADS)|g' \
	    $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) 2>&1 | tee $(realpath $(BUILD))/logs/equivalence.log

# Longest wire that each repeater drives within the transition limit, from the platform's wire values at the slow corner
WIRE_LENGTH_BUILD ?= build/wire_length
WIRE_LENGTH = $(OPENROAD) -threads 1 scripts/wire_length.tcl
.PHONY: wire_length check_wire_length_fault
wire_length:
	mkdir -p $(WIRE_LENGTH_BUILD)
	WIRE_LENGTH_DIR=$(abspath $(WIRE_LENGTH_BUILD)) $(WIRE_LENGTH) 2>&1 | tee $(WIRE_LENGTH_BUILD)/wire_length.log

# Bad wire values, each with the finding that the sweep must stop with
WIRE_LENGTH_CASE = tests/cases/wire_length
WIRE_LENGTH_FAULTS = missing_file no_metal5 layer_form not_a_number other_command
rc_missing_file = $(WIRE_LENGTH_CASE)/absent.tcl
finding_missing_file = no wire values in $(WIRE_LENGTH_CASE)/absent.tcl
rc_no_metal5 = $(WIRE_LENGTH_CASE)/no_metal5.tcl
finding_no_metal5 = no_metal5.tcl gives no values for Metal5
rc_layer_form = $(WIRE_LENGTH_CASE)/layer_form.tcl
finding_layer_form = set_wire_rc -layer Metal3 gives no -resistance
rc_not_a_number = $(WIRE_LENGTH_CASE)/not_a_number.tcl
finding_not_a_number = estimate has resistance 2.1e-03 and capacitance 1,7e-04
rc_other_command = $(WIRE_LENGTH_CASE)/other_command.tcl
finding_other_command = other_command.tcl stops at a line: invalid command name
check_wire_length_fault:
	rm -rf $(WIRE_LENGTH_BUILD)/fault && mkdir -p $(WIRE_LENGTH_BUILD)/fault
	@status=0; \
	$(foreach fault,$(WIRE_LENGTH_FAULTS), \
	    if WIRE_LENGTH_RC=$(rc_$(fault)) WIRE_LENGTH_DIR=$(abspath $(WIRE_LENGTH_BUILD))/fault/$(fault) \
	        $(WIRE_LENGTH) > $(WIRE_LENGTH_BUILD)/fault/$(fault).log 2>&1; then \
	        echo "check_wire_length_fault: $(fault): the sweep ran"; status=1; \
	    elif grep -qF '$(finding_$(fault))' $(WIRE_LENGTH_BUILD)/fault/$(fault).log; then \
	        echo "check_wire_length_fault: $(fault): stopped with '$(finding_$(fault))'"; \
	    else \
	        echo "check_wire_length_fault: $(fault): stopped without the expected finding"; \
	        tail -n 2 $(WIRE_LENGTH_BUILD)/fault/$(fault).log; status=1; \
	    fi;) \
	echo "check_wire_length_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Buffers and inverters of the routed layout by origin, with their area and the power of a sign-off power check
REPEATER_DEF ?= $(ROUTED_DEF)
REPEATER_POWER ?= build/signoff/$(if $(filter vireo_rpu,$(TOP)),vireo_rpu_f144,$(TOP))/power/instances.tsv
.PHONY: repeater_summary
repeater_summary:
	$(PYTHON) scripts/repeater_summary.py $(REPEATER_DEF) --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --power $(REPEATER_POWER)

# Nets over the limit in a transition report, by driver and wire length, and the script on damaged tables
.PHONY: over_limit_classes check_over_limit_fault
over_limit_classes:
	$(PYTHON) scripts/over_limit_classes.py $(TRANSITION_OUT)/over_limit.csv
OVER_LIMIT_CASE = tests/cases/over_limit
finding_missing_columns = lacks the columns cell, fanout, length_um
finding_unparsed = unparsed.csv line 3 is unparsed
check_over_limit_fault:
	@status=0; \
	$(foreach fault,missing_columns unparsed, \
	    if $(PYTHON) scripts/over_limit_classes.py $(OVER_LIMIT_CASE)/$(fault).csv > $(BUILD)/logs/over_limit_$(fault).log 2>&1; then \
	        echo "check_over_limit_fault: $(fault): the script passed"; status=1; \
	    elif grep -qF '$(finding_$(fault))' $(BUILD)/logs/over_limit_$(fault).log; then \
	        echo "check_over_limit_fault: $(fault): failed with '$(finding_$(fault))'"; \
	    else \
	        echo "check_over_limit_fault: $(fault): failed without the expected finding"; status=1; \
	    fi;) \
	echo "check_over_limit_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Pictures of the placed and routed layouts, and of the routed layout by unit
picture: $(BUILD)/$(TOP)_placed.png $(BUILD)/$(TOP)_routed.png $(BUILD)/$(TOP)_units.png
$(BUILD)/$(TOP)_placed.png: $(call sums,$(PLACED_DEF) scripts/layout_picture.tcl)
	PICTURE_STAGE=placed $(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/logs/picture_placed.log
$(BUILD)/$(TOP)_routed.png: $(call sums,$(ROUTED_DEF) scripts/layout_picture.tcl)
	PICTURE_STAGE=routed $(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/logs/picture_routed.log
$(BUILD)/$(TOP)_units.png: $(call sums,$(ROUTED_DEF) $(BUILD)/fft_sites.csv scripts/unit_picture.py)
	$(PYTHON) scripts/unit_picture.py --def $(ROUTED_DEF) --sites $(BUILD)/fft_sites.csv \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory))) \
	    --out $@ 2>&1 | tee $(BUILD)/logs/picture_units.log

# Logic cell counts at 256, 512 and 1,024 points, one synthesis at a time
COUNT_LENGTHS = 8 9 10
counts: $(call sums,$(RTL) constraints/func.sdc tools/synthesis.tcl)
	for length in $(COUNT_LENGTHS); do \
	    mkdir -p $(BUILD)/counts/$$length && \
	    $(SYNTHESIZE) $(BUILD)/counts/$$length/$(TOP).v $(BUILD)/counts/$$length $$length $(RTL) > $(BUILD)/counts/$$length/synth.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/cell_counts.py $(foreach n,$(COUNT_LENGTHS),$(BUILD)/counts/$(n)/$(TOP).v) | tee $(BUILD)/counts/cell_counts.csv

# Cell area, cells and flops by unit of the synthesized netlist against another, such as a previous release's
AREA_BEFORE ?=
.PHONY: area_by_unit
area_by_unit: $(NETLIST)
	@test -n "$(AREA_BEFORE)" || { echo "area_by_unit: name the netlist to compare with as AREA_BEFORE"; exit 1; }
	$(PYTHON) scripts/area_by_unit.py --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory))) $(AREA_BEFORE) $(NETLIST) \
	    2>&1 | tee $(BUILD)/logs/area_by_unit.log

# Supply capacitance of the decap, fill and idle logic cells, simulated with the kit's models
DECAP_BUILD ?= build/decap
DECAP_CAPACITANCE = $(DECAP_BUILD)/capacitance.csv
$(DECAP_CAPACITANCE): $(call sums,scripts/decap_capacitance.py)
	mkdir -p $(DECAP_BUILD)
	$(PYTHON) scripts/decap_capacitance.py --work $(DECAP_BUILD)/spice --csv $@ 2>&1 | tee $(DECAP_BUILD)/capacitance.log

# Local droop of a routed layout from the sign-off's per-instance power at the flow's period
DROOP_DEF ?= $(ROUTED_DEF)
DROOP_POWER ?= build/signoff/vireo_rpu_f144/power/instances.tsv
.PHONY: decap_capacitance decap_droop decap_tiles
decap_capacitance: $(DECAP_CAPACITANCE)
decap_droop: $(DECAP_CAPACITANCE)
	$(PYTHON) scripts/decap_droop.py $(DROOP_DEF) --power $(DROOP_POWER) --period $(FLOW_PERIOD) \
	    --capacitance $(DECAP_CAPACITANCE) --csv $(DECAP_BUILD)/droop.csv 2>&1 | tee $(DECAP_BUILD)/droop.log

# Power of a sign-off run by class, unit and register group, with the clock edges that the workload gates off
POWER_TABLE ?= build/signoff/vireo_rpu_f144/power/instances.tsv
POWER_ACTIVITY ?= build/signoff/vireo_rpu_f144/activity/activity.tcl
POWER_REPORT ?= $(patsubst %/power/instances.tsv,%/report.json,$(filter %/power/instances.tsv,$(POWER_TABLE)))
POWER_NETLIST ?= $(BUILD)/route/$(TOP).v
POWER_LIBERTY ?= $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_BUILD ?= build/power
POWER_CSV ?= $(POWER_BUILD)/breakdown.csv
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --liberty $(POWER_LIBERTY)
.PHONY: power_breakdown check_power_breakdown_fault
power_breakdown:
	mkdir -p $(POWER_BUILD)
	$(POWER_BREAKDOWN) $(POWER_TABLE) --activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) \
	    $(if $(POWER_REPORT),--report $(POWER_REPORT)) --csv $(POWER_CSV) 2>&1 | tee $(basename $(POWER_CSV)).log

# Bad inputs in the hand-made case, each with the finding that the script must fail with
POWER_CASE = tests/cases/power_breakdown
POWER_FAULTS = missing_table unparsed_line missing_column empty_table not_summed unparsed_activity missing_clock_pin \
    report_mismatch
inputs_missing_table = $(POWER_CASE)/absent.tsv $(POWER_CASE)/activity.tcl
finding_missing_table = no power table $(POWER_CASE)/absent.tsv
inputs_unparsed_line = $(POWER_CASE)/unparsed_line.tsv $(POWER_CASE)/activity.tcl
finding_unparsed_line = unparsed_line.tsv line 10 is unparsed
inputs_missing_column = $(POWER_CASE)/missing_column.tsv $(POWER_CASE)/activity.tcl
finding_missing_column = lacks the column leakage_w
inputs_empty_table = $(POWER_CASE)/empty.tsv $(POWER_CASE)/activity.tcl
finding_empty_table = empty.tsv holds no instance
inputs_not_summed = $(POWER_CASE)/not_summed.tsv $(POWER_CASE)/activity.tcl
finding_not_summed = line 6: _1_ total 3e-06 W is not the sum of its parts
inputs_unparsed_activity = $(POWER_CASE)/instances.tsv $(POWER_CASE)/activity_unparsed.tcl
finding_unparsed_activity = activity_unparsed.tcl line 2 is unparsed
inputs_missing_clock_pin = $(POWER_CASE)/instances.tsv $(POWER_CASE)/activity_no_clock_pin.tcl
finding_missing_clock_pin = no activity for the clock pin u_unit.data_q[1]
inputs_report_mismatch = $(POWER_CASE)/instances.tsv $(POWER_CASE)/activity.tcl $(POWER_CASE)/report_clock_mismatch.json
finding_report_mismatch = clock_power_mw is 0.100000 mW in
# Findings of the good case, which must all be printed
POWER_CASE_FINDINGS = 'the classes add up to the table'"'"'s total: 16 instances, 0.236 mW' \
    '1 of the 2 others can hold their own value through D' '2.5 of 4 edges a cycle reach them, 37.5% gated off' \
    'clock_power_mw 0.108 mW in the sign-off report equals'
POWER_FAULT_BUILD = $(POWER_BUILD)/fault
check_power_breakdown_fault:
	rm -rf $(POWER_FAULT_BUILD) && mkdir -p $(POWER_FAULT_BUILD)
	$(POWER_BREAKDOWN) $(POWER_CASE)/instances.tsv --activity $(POWER_CASE)/activity.tcl --netlist $(POWER_CASE)/netlist.v \
	    --report $(POWER_CASE)/report.json --csv $(POWER_FAULT_BUILD)/good.csv > $(POWER_FAULT_BUILD)/good.log 2>&1 \
	    || { tail -n 3 $(POWER_FAULT_BUILD)/good.log; echo "check_power_breakdown_fault: the good case fails"; exit 1; }
	@status=0; \
	for finding in $(POWER_CASE_FINDINGS); do \
	    if grep -qF "$$finding" $(POWER_FAULT_BUILD)/good.log; then echo "check_power_breakdown_fault: good: $$finding"; \
	    else echo "check_power_breakdown_fault: good: missing '$$finding'"; status=1; fi; \
	done; \
	$(foreach fault,$(POWER_FAULTS), \
	    set -- $(inputs_$(fault)); \
	    if $(POWER_BREAKDOWN) $$1 --activity $$2 --netlist $(POWER_CASE)/netlist.v $${3:+--report $$3} \
	        --csv $(POWER_FAULT_BUILD)/$(fault).csv > $(POWER_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "check_power_breakdown_fault: $(fault): the script passed"; status=1; \
	    elif grep -qF '$(finding_$(fault))' $(POWER_FAULT_BUILD)/$(fault).log; then \
	        echo "check_power_breakdown_fault: $(fault): failed with '$(finding_$(fault))'"; \
	    else \
	        echo "check_power_breakdown_fault: $(fault): failed without the expected finding"; \
	        tail -n 2 $(POWER_FAULT_BUILD)/$(fault).log; status=1; \
	    fi;) \
	echo "check_power_breakdown_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Charge table of the decap tiles, which the decap step reads, from a sign-off's per-instance power and routed DEF
# Name the run in TILES_RUN, since the table's first line records it. Each size writes its own table. Until the table
# exists the detailed route stage stops, and DECAP_TABLE=none lays a first layout out without decap.
TILES_DEF ?= $(DROOP_DEF)
TILES_POWER ?= $(DROOP_POWER)
TILES_RUN ?=
decap_tiles: $(DECAP_CAPACITANCE)
	@test -n "$(TILES_RUN)" || { echo "decap_tiles: name the run of TILES_POWER and TILES_DEF as TILES_RUN"; exit 1; }
	$(PYTHON) scripts/decap_tiles.py $(TILES_DEF) --power $(TILES_POWER) --run "$(TILES_RUN)" \
	    --period $(FLOW_PERIOD) --capacitance $(DECAP_CAPACITANCE) --out $(DECAP_TILES) \
	    2>&1 | tee $(DECAP_BUILD)/tiles.log

# Bad tile tables, and a missing one, that the decap step must refuse with the message each case expects
# The step runs in a folder of its own that holds only the global route's database, so that a table that got through
# could not overwrite the build's detailed route.
TABLE_CHECK = $(abspath $(DECAP_BUILD))/table_check
.PHONY: decap_table_check
decap_table_check: $(BUILD)/12_global_route.odb
	rm -rf $(TABLE_CHECK) && mkdir -p $(TABLE_CHECK)/logs
	ln -s $(abspath $(BUILD))/12_global_route.odb $(TABLE_CHECK)/12_global_route.odb
	status=0; \
	for table in $(TABLE_CHECK)/missing.csv $(sort $(wildcard tests/cases/decap_tiles/*.csv)); do \
	    expect=$$(sed -n 's/^# expect: //p' $$table 2>/dev/null); expect=$${expect:-no tile table}; \
	    log=$(TABLE_CHECK)/logs/$$(basename $$table .csv).log; \
	    if DECAP_TABLE=$$table FLOW_BUILD=$(TABLE_CHECK) $(LAYOUT) flow/detailed_route.tcl > $$log 2>&1; then \
	        echo "FAIL  $$table was accepted"; status=1; \
	    elif grep -q "decap: .*$$expect" $$log; then \
	        echo "PASS  $$table refused: $$(grep -m1 -o "decap: .*$$expect.*" $$log)"; \
	    else \
	        echo "FAIL  $$table stopped without '$$expect' (see $$log)"; status=1; \
	    fi; \
	done; \
	if [ -e $(TABLE_CHECK)/13_detailed_route.odb ]; then echo "FAIL  a bad table reached the router"; status=1; fi; \
	if [ $$status = 0 ]; then echo "DECAP_TABLE_CHECK PASS"; else echo "DECAP_TABLE_CHECK FAIL"; fi; \
	exit $$status

clean_flow:
	rm -rf $(BUILD)

# The 512-point top, written from the base's with its name and record length changed
.PHONY: derived check_derived
derived:
	$(PYTHON) scripts/derive_top.py rtl/vireo_rpu.sv rtl/vireo_rpu_p512.sv
check_derived:
	$(PYTHON) scripts/derive_top.py --check rtl/vireo_rpu.sv rtl/vireo_rpu_p512.sv

include tools/checks.mk
include tools/unit.mk
include tools/views.mk

# Sign-off from the checkout
# Builds the base and the derivative to GDS with their views, signs off the base at both grades' periods and the
# derivative at 120 MHz, all three side by side, then runs the own checks on both databases. Every step runs, each run
# has its own log, and any failure fails the target.
SIGNOFF_SIZES = vireo_rpu vireo_rpu_p512
SIGNOFF_CONFIGS = vireo_rpu_f144 vireo_rpu vireo_rpu_p512
SIGNOFF_THREADS ?= 5
# Extra options for every sign-off run, such as --record to renew runs/signoff.csv
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS = build/logs
.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for size in $(SIGNOFF_SIZES); do \
	    $(MAKE) --no-print-directory TOP=$$size all views || status=1; \
	done; \
	pids=""; \
	for name in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/signoff_$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(SIGNOFF_CONFIGS); do echo "== signoff $$name"; cat $(SIGNOFF_LOGS)/signoff_$$name.log; done; \
	for size in $(SIGNOFF_SIZES); do \
	    echo "== own checks $$size"; \
	    $(MAKE) --no-print-directory TOP=$$size own_checks || status=1; \
	done; \
	exit $$status
