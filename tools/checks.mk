# Own sign-off checks

CHECKS_BUILD ?= build/checks
FINAL_NETLIST ?= $(BUILD)/route/vireo_rpu.v
ROUTED_DEF ?= $(BUILD)/route/vireo_rpu.def
FFT_SITES ?= $(BUILD)/fft_sites.csv
PLACED_DEF ?= $(BUILD)/vireo_rpu.placed.def
FOURSTATE_CASE ?= tests/cases/workload
FOURSTATE_CYCLES ?= 12000

# Simulator: kit cell models without their timing blocks, four states, two threads
SIMULATE = poppy sim --threads 2 --build-threads 2 -nospecify

OWN_CHECKS = scan_shift fourstate check_bitslice utilization check_pins check_pins_placed check_port_registers

.PHONY: own_checks $(OWN_CHECKS)

# Run them all, reporting every failure
own_checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Shift through every chain and capture once
scan_shift:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/scan_shift.py --simulator "$(SIMULATE) --top scan_shift_tb -f" \
	    --build $(CHECKS_BUILD)/scan_shift $(SCAN_OPTIONS) $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/logs/scan_shift.log

# Run a bench case from X
fourstate:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/fourstate.py --simulator "$(SIMULATE) --top fourstate_tb -f" \
	    --build $(CHECKS_BUILD)/fourstate --case $(FOURSTATE_CASE) --cycles $(FOURSTATE_CYCLES) \
	    $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/logs/fourstate.log

# Measure the scripted registers against their sites
check_bitslice:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_bitslice.py --sites $(FFT_SITES) $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_bitslice.log

# Compare the starting utilization with the grade's budget, and report the routed figures beside it
# The 144 MHz grade inherits release 1.3's outline, and its start is budgeted at 53.0% (52% was release 1.3's figure).
UTILIZATION_BUDGET ?= 53.0
utilization:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/utilization.py --budget $(UTILIZATION_BUDGET) --start $(FLOORPLAN_DEF) $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/utilization.log

# Compare the routed pins with the release 1.0 positions
check_pins:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_pins.py $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_pins.log

# Compare the placed pins, which exist from the placement repair stage on
check_pins_placed:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_pins.py $(PLACED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_pins_placed.log

# Measure each stream port's registers from its pin
check_port_registers:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_port_registers.py \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory))) \
	    $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_port_registers.log
