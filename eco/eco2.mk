# ECO 2: STATUS bit 2, the bank of the last spectrum handed
# The release RTL, model, bench, cases and interface page stay as they are. The patches are applied to a copy under
# the build folder, which the ECO's synthesis, bench and sign-off read.

# The copy's testbench reads its cases from build/eco2/source and the ECO's sign-off configurations name build/eco2,
# so the folder is fixed.
ECO2_BUILD = build/eco2
ECO2_SOURCE = $(ECO2_BUILD)/source
ECO2_PATCHES = eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_cases.patch eco/eco2_interface.patch \
    eco/eco2_testbench.patch
ECO2_COPIED = rtl model tb tests/model tests/cases doc/interface.rst
ECO2_CASES = status_bank status_reset
ECO2_FAULTS = $(sort $(wildcard tests/faults/*.patch))
ECO2_INPUTS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/model/*.py tests/cases/*.py tests/cases/*.rst \
    tests/cases/*/*.hex)) doc/interface.rst design.json $(ECO2_PATCHES) $(ECO2_FAULTS) scripts/eco_design.py

.PHONY: eco2_source eco2_test

eco2_source: $(ECO2_SOURCE)/design.json

# Copy and patch
# The release's fault patches are rewritten for the copy's RTL, and each must apply to it.
$(ECO2_SOURCE)/design.json: $(call sums,$(ECO2_INPUTS))
	rm -rf $(ECO2_SOURCE) $(ECO2_BUILD)/faults
	mkdir -p $(ECO2_SOURCE) $(ECO2_BUILD)/faults
	cp -r --parents $(ECO2_COPIED) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	    echo "eco2: apply $$patch"; \
	    patch -p1 -d $(ECO2_SOURCE) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	for fault in $(ECO2_FAULTS); do \
	    echo "eco2: relocate $$fault"; \
	    patch -p1 -d $(ECO2_SOURCE) --dry-run --silent < $$fault || exit 1; \
	    sed -e 's#^--- a/#--- a/$(ECO2_SOURCE)/#' -e 's#^+++ b/#+++ b/$(ECO2_SOURCE)/#' $$fault \
	        > $(ECO2_BUILD)/faults/$$(basename $$fault); \
	done
	$(PYTHON) scripts/eco_design.py design.json $(ECO2_SOURCE) $(foreach case,$(ECO2_CASES),--case $(case)) --out $@

# Test the copy
# The model tests run first, then the generator writes every case again in a scratch copy, which must equal the
# patched folders. The differences from the release folders are listed. Last, the holding register assertion runs
# under the copy's testbench.
ECO2_GENERATED = $(ECO2_BUILD)/generated

eco2_test: $(ECO2_SOURCE)/design.json
	cd $(ECO2_SOURCE) && env PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model
	rm -rf $(ECO2_GENERATED) && mkdir -p $(ECO2_GENERATED)/tests
	cp -r $(ECO2_SOURCE)/model $(ECO2_GENERATED)/
	cp -r $(ECO2_SOURCE)/tests/cases $(ECO2_GENERATED)/tests/
	cd $(ECO2_GENERATED) && env PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/cases/generate.py > generate.log 2>&1 || \
	    { tail -n 5 generate.log; exit 1; }
	diff -r --exclude __pycache__ $(ECO2_SOURCE)/tests/cases $(ECO2_GENERATED)/tests/cases
	@echo "eco2: the generator writes the patched case folders again byte for byte"
	@echo "eco2: case files that differ from the release's:"
	@diff -rq --exclude __pycache__ tests/cases $(ECO2_SOURCE)/tests/cases | sed 's/^/    /' || true
	$(MAKE) --no-print-directory holding_check HOLDING_SOURCE=$(ECO2_SOURCE) HOLDING_BUILD=$(ECO2_BUILD)/holding

# Synthesis of the patched copy, with the release's command, constraints and settings
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(RTL))
ECO2_NETLIST = $(ECO2_BUILD)/synth/vireo_rpu.v

.PHONY: eco2_synth
eco2_synth: $(ECO2_NETLIST)

$(ECO2_RTL): $(ECO2_SOURCE)/design.json ;

$(ECO2_NETLIST): $(call sums,$(ECO2_RTL) constraints/func.sdc tools/synthesis.tcl $(BUILD)/settings.mk)
	mkdir -p $(ECO2_BUILD)/synth $(ECO2_BUILD)/logs
	$(SYNTHESIZE) $@ $(ECO2_BUILD)/synth $(POINTS_LOG2) $(ECO2_RTL) 2>&1 | tee $(ECO2_BUILD)/logs/1_synth.log

# ECO 2 on the base's routed database
# The patch stage connects spare cells to existing nets and counts the nets that it edits; the route stage routes
# only those nets, on Metal1 to Metal4, with every other net held; the final stage writes and times the result as
# the base's does. No cell is added, removed, moved or resized.

ECO2_LAYOUT = FLOW_BUILD=$(abspath $(ECO2_BUILD)) ECO_START=$(abspath $(ROUTED)) $(LAYOUT)
ECO2_ROUTED = $(ECO2_BUILD)/route/vireo_rpu.odb
ECO2_ROUTED_DEF = $(ECO2_BUILD)/route/vireo_rpu.def
ECO2_GDS = $(ECO2_BUILD)/final/vireo_rpu.gds
ECO2_CONFIGS = vireo_rpu_f144_eco2 vireo_rpu_eco2

.PHONY: eco2 eco2_patch eco2_route eco2_final eco2_gds eco2_goal eco2_timing eco2_layers

eco2: $(ECO2_GDS) eco2_picture eco2_timing eco2_layers
eco2_patch: $(ECO2_BUILD)/1_patch.odb
eco2_route: $(ECO2_BUILD)/2_route.odb
eco2_final: $(ECO2_ROUTED)
eco2_gds: $(ECO2_GDS)

# Edit the netlist with spare cells, hold the count of edited nets to the goal, and route the edited nets
# Where the route is not clean, the edit is made again with the gates' island left out, up to three tries, since the
# router cannot move the nets that it holds around a crowded island.
ECO2_GOAL = $(PYTHON) scripts/eco_goal.py --nets $(ECO2_BUILD)/edited_nets.txt \
    $(foreach name,$(ECO2_CONFIGS),signoff/$(name).toml)
$(ECO2_BUILD)/1_patch.odb $(ECO2_BUILD)/edited_nets.txt $(ECO2_BUILD)/1_patch.rpt $(ECO2_BUILD)/2_route.odb &: \
    $(call sums,$(ROUTED) flow/eco2_patch.tcl flow/eco2_route.tcl $(SETTINGS) \
    $(foreach name,$(ECO2_CONFIGS),signoff/$(name).toml))
	mkdir -p $(ECO2_BUILD)/logs
	avoid=""; \
	for attempt in 1 2 3; do \
	    ECO2_AVOID_ISLANDS="$$avoid" $(ECO2_LAYOUT) flow/eco2_patch.tcl 2>&1 | tee $(ECO2_BUILD)/logs/1_patch.log || exit 1; \
	    $(ECO2_GOAL) 2>&1 | tee $(ECO2_BUILD)/logs/goal.log || exit 1; \
	    if $(ECO2_LAYOUT) flow/eco2_route.tcl > $(ECO2_BUILD)/logs/2_route.log 2>&1; then \
	        cat $(ECO2_BUILD)/logs/2_route.log; exit 0; \
	    fi; \
	    cat $(ECO2_BUILD)/logs/2_route.log; \
	    grep -q "the routed edit is not clean" $(ECO2_BUILD)/logs/2_route.log || exit 1; \
	    island=$$(sed -n 's/^eco: gates from \(spare_[0-9]*\),.*/\1/p' $(ECO2_BUILD)/logs/1_patch.log); \
	    test -n "$$island" || exit 1; \
	    cp $(ECO2_BUILD)/logs/2_route.log $(ECO2_BUILD)/logs/2_route_try$$attempt.log; \
	    echo "eco2: try $$attempt does not route clean through $$island, so the edit is made again without it"; \
	    avoid="$$avoid $$island"; \
	done; \
	rm -f $(ECO2_BUILD)/2_route.odb; exit 1

# Hold the count of edited nets to the goal of both configurations
eco2_goal: $(ECO2_BUILD)/edited_nets.txt
	$(ECO2_GOAL) 2>&1 | tee $(ECO2_BUILD)/logs/goal.log

# Write and time the routed ECO as the base's final stage does
$(ECO2_ROUTED): $(call sums,$(ECO2_BUILD)/2_route.odb flow/final.tcl $(SETTINGS))
	FINAL_START=2_route $(ECO2_LAYOUT) flow/final.tcl 2>&1 | tee $(ECO2_BUILD)/logs/3_final.log
$(ECO2_ROUTED_DEF) $(ECO2_BUILD)/route/vireo_rpu.v: $(ECO2_ROUTED) ;

# Time the paths through the new wire at both grades' periods
eco2_timing: $(ECO2_ROUTED)
	for period in 6.944 8.333; do \
	    PERIOD=$$period $(ECO2_LAYOUT) flow/eco2_timing.tcl 2>&1 | tee $(ECO2_BUILD)/logs/timing_$$period.log || exit 1; \
	done

# List the layers whose wiring differs from the base's
eco2_layers: $(ECO2_ROUTED)
	$(PYTHON) scripts/def_layer_diff.py $(ROUTED_DEF) $(ECO2_ROUTED_DEF) 2>&1 | tee $(ECO2_BUILD)/logs/layers.log

# Merge the GDS as the base's
$(ECO2_GDS): $(call sums,$(ECO2_ROUTED_DEF) scripts/merge_gds.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/merge_gds.py --def $(ECO2_ROUTED_DEF) --map $(PLATFORM)/sg13g2.map \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory)) --gds $(call view,gds,$(memory))) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' \
	    --out $@ 2>&1 | tee $(ECO2_BUILD)/logs/gds.log

# Own checks, the floorplan and scan check, the query faults and the hand-off views on the ECO's database
# They run in a make of their own on the ECO build folder. The routed files are named old there, so that make never
# rebuilds the base's stages in that folder.
ECO2_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) -o $(ECO2_ROUTED) -o $(ECO2_ROUTED_DEF) \
    -o $(ECO2_BUILD)/route/vireo_rpu.v -o $(ECO2_GDS)

.PHONY: eco2_checks eco2_check_floorplan eco2_views

eco2_checks:
	status=0; \
	$(ECO2_SUBMAKE) own_checks CHECKS_BUILD=$(ECO2_BUILD)/checks FFT_SITES=$(BUILD)/fft_sites.csv \
	    PLACED_DEF=$(ECO2_ROUTED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) NETLIST=$(ECO2_NETLIST) || status=1; \
	$(MAKE) --no-print-directory eco2_check_floorplan || status=1; \
	$(MAKE) --no-print-directory eco2_query_fault || status=1; \
	exit $$status

eco2_check_floorplan:
	mkdir -p $(ECO2_BUILD)/checks/logs
	CHECK_STAGE=placed CHECK_DB=$(abspath $(ECO2_ROUTED)) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | \
	    tee $(ECO2_BUILD)/checks/logs/check_floorplan.log

eco2_views: $(ECO2_ROUTED) $(ECO2_GDS)
	$(ECO2_SUBMAKE) views VIEWS=$(ECO2_BUILD)/views

# Picture of the used spares and the edited nets' wires among the cells around them
.PHONY: eco2_picture
eco2_picture: $(ECO2_BUILD)/eco2_patch.png
$(ECO2_BUILD)/eco2_patch.png: $(call sums,$(ECO2_ROUTED_DEF) $(ECO2_BUILD)/1_patch.rpt scripts/eco_picture.py scripts/unit_picture.py)
	$(PYTHON) scripts/eco_picture.py --def $(ECO2_ROUTED_DEF) --report $(ECO2_BUILD)/1_patch.rpt \
	    --mark 'u_report.holding_data\[2\]$$_DFF_PP0_' --mark 'u_power.write_bank$$_DFFE_PP0P_' \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory))) \
	    --out $@ 2>&1 | tee $(ECO2_BUILD)/logs/picture.log

# Query faults planted in copies of the base's routed database, each with the message that the patch must stop on
ECO2_FAULT_BUILD = $(abspath $(ECO2_BUILD))/query_fault
ECO2_QUERY_FAULTS = index_doubled index_removed select_removed
stop_index_doubled = eco: 2 nets in the STATUS read-back cone are the index decode
stop_index_removed = eco: no net in the STATUS read-back cone is the index decode
stop_select_removed = eco: no net in the STATUS read-back cone is the register read select
ECO2_FAULT_PATCH = ECO_START=$(ECO2_FAULT_BUILD)/$(1).odb FLOW_BUILD=$(ECO2_FAULT_BUILD)/$(1) $(LAYOUT) flow/eco2_patch.tcl

.PHONY: eco2_query_fault
eco2_query_fault: $(ROUTED)
	rm -rf $(ECO2_FAULT_BUILD) && mkdir -p $(ECO2_FAULT_BUILD)/good
	ECO_START=$(abspath $(ROUTED)) FLOW_BUILD=$(ECO2_FAULT_BUILD)/good $(LAYOUT) flow/eco2_patch.tcl \
	    > $(ECO2_FAULT_BUILD)/good.log 2>&1 \
	    || { tail -n 3 $(ECO2_FAULT_BUILD)/good.log; echo "eco2_query_fault: the patch fails on the base"; exit 1; }
	@echo "eco2_query_fault: good: $$(grep '^eco: reads \(index\|select\)' $(ECO2_FAULT_BUILD)/good.log | tr '\n' ' ')"
	@status=0; \
	$(foreach fault,$(ECO2_QUERY_FAULTS), \
	    mkdir -p $(ECO2_FAULT_BUILD)/$(fault); \
	    if ! ECO2_FAULT=$(fault) ECO2_FAULT_DB=$(abspath $(ROUTED)) ECO2_FAULT_OUT=$(ECO2_FAULT_BUILD)/$(fault).odb \
	        FLOW_BUILD=$(ECO2_FAULT_BUILD)/$(fault) $(LAYOUT) scripts/eco2_fault.tcl \
	        > $(ECO2_FAULT_BUILD)/$(fault).plant.log 2>&1; then \
	        echo "eco2_query_fault: $(fault): could not be planted"; status=1; \
	    elif $(call ECO2_FAULT_PATCH,$(fault)) > $(ECO2_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "eco2_query_fault: $(fault): the patch went through"; status=1; \
	    elif ! grep -qF '$(stop_$(fault))' $(ECO2_FAULT_BUILD)/$(fault).log; then \
	        echo "eco2_query_fault: $(fault): the patch stopped without the expected message"; status=1; \
	    else \
	        echo "eco2_query_fault: $(fault): stopped with '$$(grep -F '$(stop_$(fault))' $(ECO2_FAULT_BUILD)/$(fault).log | head -n 1)'"; \
	    fi;) \
	echo "eco2_query_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
