# Vireo-RPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build/flow
POINTS_LOG2 ?= 9
RTL ?= $(sort $(wildcard rtl/*.sv))
export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_THREADS ?= 8
$(shell mkdir -p $(BUILD)/logs)

# Flow through placement
SETTINGS = flow/settings.tcl constraints/func.sdc
NETLIST = $(BUILD)/synth/vireo_rpu.v

.PHONY: synth floorplan place counts picture check_floorplan equivalence clean_flow

synth: $(NETLIST)
floorplan: $(BUILD)/6_grid.odb
place: $(BUILD)/10_repair.odb

$(NETLIST): $(RTL) constraints/func.sdc tools/synthesis.tcl
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $@ $(BUILD)/synth $(POINTS_LOG2) $(RTL) 2>&1 | tee $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETTINGS)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_macros.odb: $(BUILD)/2_floorplan.odb flow/macros.tcl
	$(LAYOUT) flow/macros.tcl 2>&1 | tee $(BUILD)/logs/3_macros.log

$(BUILD)/4_pins.odb: $(BUILD)/3_macros.odb flow/pins.tcl
	$(LAYOUT) flow/pins.tcl 2>&1 | tee $(BUILD)/logs/4_pins.log

$(BUILD)/5_scan.odb: $(BUILD)/4_pins.odb flow/scan_replace.tcl
	$(LAYOUT) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/logs/5_scan.log

$(BUILD)/6_grid.odb: $(BUILD)/5_scan.odb flow/grid.tcl
	$(LAYOUT) flow/grid.tcl 2>&1 | tee $(BUILD)/logs/6_grid.log

$(BUILD)/7_fft.odb: $(BUILD)/6_grid.odb flow/place_fft.tcl
	$(LAYOUT) flow/place_fft.tcl 2>&1 | tee $(BUILD)/logs/7_fft.log

$(BUILD)/8_global.odb: $(BUILD)/7_fft.odb flow/global_place.tcl
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/8_global.log

$(BUILD)/9_stitch.odb: $(BUILD)/8_global.odb flow/scan_stitch.tcl
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/9_stitch.log

$(BUILD)/10_repair.odb: $(BUILD)/9_stitch.odb flow/repair.tcl
	$(LAYOUT) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/10_repair.log

# Floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/7_fft.odb $(BUILD)/10_repair.odb
	CHECK_STAGE=floorplan $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_placed.log

# Equivalence of the placed netlist with the RTL
# The proof refuses paths through links, so it runs in the build folder's real path with its inputs one level down.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
equivalence: $(BUILD)/10_repair.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL) > $(BUILD)/logs/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(BUILD)/vireo_rpu.placed.v $(EQUIVALENCE_DIR)/in/net.v scan_out
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	sed 's|KIT|$(KIT)|g' $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) 2>&1 | tee $(realpath $(BUILD))/logs/equivalence.log

# Picture of the placed layout
picture: $(BUILD)/10_repair.odb
	$(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

# Logic cell counts at 256, 512 and 1,024 points, one synthesis at a time
COUNT_LENGTHS = 8 9 10
counts: $(RTL) constraints/func.sdc tools/synthesis.tcl
	for length in $(COUNT_LENGTHS); do \
	    mkdir -p $(BUILD)/counts/$$length && \
	    $(SYNTHESIZE) $(BUILD)/counts/$$length/vireo_rpu.v $(BUILD)/counts/$$length $$length $(RTL) > $(BUILD)/counts/$$length/synth.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/cell_counts.py $(foreach n,$(COUNT_LENGTHS),$(BUILD)/counts/$(n)/vireo_rpu.v) | tee $(BUILD)/counts/cell_counts.csv

clean_flow:
	rm -rf $(BUILD)
