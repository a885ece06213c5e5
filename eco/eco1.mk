# ECO 1: peak overflow flags
# The release RTL, model and bench stay as they are. The patches are applied to a copy under the build folder, which the
# ECO's synthesis, bench and sign-off read.

ECO1_BUILD ?= build/eco1
ECO1_SOURCE = $(ECO1_BUILD)/source
ECO1_PATCHES = eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO1_COPIED = rtl model tb tests/model tests/cases
ECO1_INPUTS = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/model/*.py tests/cases/*.py)) design.json $(ECO1_PATCHES) \
    scripts/eco_design.py

.PHONY: eco1_source eco1_test

eco1_source: $(ECO1_SOURCE)/design.json

# Run the model tests of the patched copy
eco1_test: $(ECO1_SOURCE)/design.json
	cd $(ECO1_SOURCE) && env PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Copy and patch
$(ECO1_SOURCE)/design.json: $(call sums,$(ECO1_INPUTS))
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r --parents $(ECO1_COPIED) $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -d $(ECO1_SOURCE) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py design.json $(ECO1_SOURCE) --out $@

# Synthesis of the patched copy, with the release's script and settings
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL))
ECO1_NETLIST = $(ECO1_BUILD)/synth/vireo_rpu.v

.PHONY: eco1_synth
eco1_synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_SOURCE)/design.json $(call sums,constraints/func.sdc tools/synthesis.tcl $(BUILD)/settings.mk)
	mkdir -p $(ECO1_BUILD)/synth $(ECO1_BUILD)/logs
	$(SYNTHESIZE) $@ $(ECO1_BUILD)/synth $(POINTS_LOG2) $(ECO1_RTL) 2>&1 | tee $(ECO1_BUILD)/logs/1_synth.log

# ECO stages on the release's routed database
# Each stage reads the database of the one before. The patch stage starts from the release's final database, once
# the comparison of the two syntheses and the check of the existing nets have passed.
ECO1_LAYOUT = FLOW_BUILD=$(abspath $(ECO1_BUILD)) ECO_START=$(abspath $(ROUTED)) \
    ECO_START_METRICS=$(abspath $(BUILD)/16_final.metrics) $(LAYOUT)
ECO1_ROUTED = $(ECO1_BUILD)/route/vireo_rpu.odb
ECO1_ROUTED_DEF = $(ECO1_BUILD)/route/vireo_rpu.def
ECO1_GDS = $(ECO1_BUILD)/final/vireo_rpu.gds

.PHONY: eco1 eco1_nets eco1_patch eco1_route eco1_final eco1_gds

eco1: $(ECO1_GDS) eco1_proof eco1_picture
eco1_nets: $(ECO1_BUILD)/nets.rpt
eco1_patch: $(ECO1_BUILD)/1_patch.odb
eco1_route: $(ECO1_BUILD)/2_route.odb
eco1_final: $(ECO1_ROUTED)
eco1_gds: $(ECO1_GDS)

# Check the functions of the existing nets that the patch reads
$(ECO1_BUILD)/nets.rpt: $(call sums,$(ROUTED) $(BUILD)/route/vireo_rpu.v flow/eco1_patch.tcl scripts/eco_nets.py)
	mkdir -p $(ECO1_BUILD)/logs
	$(PYTHON) scripts/eco_nets.py --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --patch flow/eco1_patch.tcl --out $@ $(BUILD)/route/vireo_rpu.v 2>&1 | tee $(ECO1_BUILD)/logs/nets.log

$(ECO1_BUILD)/1_patch.odb: $(ECO1_BUILD)/nets.rpt $(ECO1_BUILD)/compare/summary.txt \
    $(call sums,$(ROUTED) flow/eco1_patch.tcl $(SETTINGS))
	$(ECO1_LAYOUT) flow/eco1_patch.tcl 2>&1 | tee $(ECO1_BUILD)/logs/1_patch.log

$(ECO1_BUILD)/2_route.odb: $(call sums,$(ECO1_BUILD)/1_patch.odb flow/eco1_route.tcl $(SETTINGS))
	$(ECO1_LAYOUT) flow/eco1_route.tcl 2>&1 | tee $(ECO1_BUILD)/logs/2_route.log

$(ECO1_ROUTED): $(call sums,$(ECO1_BUILD)/2_route.odb flow/eco1_final.tcl $(BUILD)/16_final.metrics $(SETTINGS))
	$(ECO1_LAYOUT) flow/eco1_final.tcl 2>&1 | tee $(ECO1_BUILD)/logs/3_final.log
$(ECO1_ROUTED_DEF) $(ECO1_BUILD)/route/vireo_rpu.v: $(ECO1_ROUTED) ;

# GDS merged as the release's
$(ECO1_GDS): $(call sums,$(ECO1_ROUTED_DEF) scripts/merge_gds.py)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/merge_gds.py --def $(ECO1_ROUTED_DEF) --map $(PLATFORM)/sg13g2.map \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory)) --gds $(call view,gds,$(memory))) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' \
	    --out $@ 2>&1 | tee $(ECO1_BUILD)/logs/gds.log

# Own checks, the floorplan and scan check and the hand-off views on the ECO database
# They run in a make of their own on the ECO build folder. The routed files are named old there, so that make never
# rebuilds the release's stages in that folder.
ECO1_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_ROUTED) -o $(ECO1_ROUTED_DEF) \
    -o $(ECO1_BUILD)/route/vireo_rpu.v -o $(ECO1_GDS)

.PHONY: eco1_checks eco1_check_floorplan eco1_views

eco1_checks:
	status=0; \
	$(ECO1_SUBMAKE) own_checks CHECKS_BUILD=$(ECO1_BUILD)/checks FFT_SITES=$(BUILD)/fft_sites.csv \
	    PLACED_DEF=$(ECO1_ROUTED_DEF) || status=1; \
	$(MAKE) --no-print-directory eco1_check_floorplan || status=1; \
	exit $$status

eco1_check_floorplan:
	mkdir -p $(ECO1_BUILD)/checks/logs
	CHECK_STAGE=placed CHECK_DB=$(abspath $(ECO1_ROUTED)) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | \
	    tee $(ECO1_BUILD)/checks/logs/check_floorplan.log

eco1_views: $(ECO1_ROUTED) $(ECO1_GDS)
	$(ECO1_SUBMAKE) views VIEWS=$(ECO1_BUILD)/views

# Picture of the patch among the cells around it
.PHONY: eco1_picture
eco1_picture: $(ECO1_BUILD)/eco1_patch.png
$(ECO1_BUILD)/eco1_patch.png: $(call sums,$(ECO1_ROUTED_DEF) $(ECO1_BUILD)/1_patch.rpt scripts/eco_picture.py scripts/unit_picture.py)
	$(PYTHON) scripts/eco_picture.py --def $(ECO1_ROUTED_DEF) --report $(ECO1_BUILD)/1_patch.rpt \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --out $@
