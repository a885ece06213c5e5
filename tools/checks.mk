# Own sign-off checks

CHECKS_BUILD ?= $(if $(filter vireo_rpu,$(TOP)),build/checks,build/checks_p512)
FINAL_NETLIST ?= $(BUILD)/route/$(TOP).v
FFT_SITES ?= $(BUILD)/fft_sites.csv
FOURSTATE_CASE ?= $(if $(filter vireo_rpu,$(TOP)),tests/cases/workload,tests/cases/p512/workload)
# The benches instantiate the derivative's top where this is defined
BENCH_DEFINES = $(if $(filter vireo_rpu_p512,$(TOP)),--define VIREO_P512)
FOURSTATE_CYCLES ?= 12000
LIBERTY_TYPICAL ?= $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Simulator: kit cell models without their timing blocks, four states, two threads
SIMULATE = poppy sim --threads 2 --build-threads 2 -nospecify

OWN_CHECKS = scan_shift fourstate check_bitslice utilization check_pins check_pins_placed check_port_registers \
    check_report_ready transition_report reset_assertion

.PHONY: own_checks $(OWN_CHECKS) check_report_ready_fault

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
	    --build $(CHECKS_BUILD)/scan_shift $(BENCH_DEFINES) $(SCAN_OPTIONS) $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/logs/scan_shift.log

# Run a bench case from X
fourstate:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/fourstate.py --simulator "$(SIMULATE) --top fourstate_tb -f" \
	    --build $(CHECKS_BUILD)/fourstate $(BENCH_DEFINES) --case $(FOURSTATE_CASE) --cycles $(FOURSTATE_CYCLES) \
	    $(FINAL_NETLIST) 2>&1 | tee $(CHECKS_BUILD)/logs/fourstate.log

# Measure the scripted registers against their sites
check_bitslice:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_bitslice.py --sites $(FFT_SITES) $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_bitslice.log

# Compare the starting utilization with the grade's budget, and report the routed figures beside it
# The 144 MHz grade inherits release 1.3's outline, and its start is budgeted at 53.0% (52% was release 1.3's figure).
# The derivative's outline is sized for 52%, and its start is held to that figure's window.
UTILIZATION_BUDGET ?= $(if $(filter vireo_rpu,$(TOP)),53.0)
utilization:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/utilization.py $(if $(UTILIZATION_BUDGET),--budget $(UTILIZATION_BUDGET)) --start $(FLOORPLAN_DEF) $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/utilization.log

# Compare the routed pins with the size's pin table, release 1.0's positions at 256 points
check_pins:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_pins.py --positions $(PIN_TABLE) $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_pins.log

# Compare the placed pins, which exist from the placement repair stage on
check_pins_placed:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_pins.py --positions $(PIN_TABLE) $(PLACED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_pins_placed.log

# Measure each stream port's registers from its pin
check_port_registers:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_port_registers.py \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach memory,$(MEMORIES),--lef $(call view,lef,$(memory))) \
	    $(ROUTED_DEF) 2>&1 | tee $(CHECKS_BUILD)/logs/check_port_registers.log

# Follow report_ready to the registers it selects, in the synthesized and final netlists
check_report_ready:
	mkdir -p $(CHECKS_BUILD)/logs
	$(PYTHON) scripts/check_report_ready.py --liberty $(LIBERTY_TYPICAL) $(NETLIST) $(FINAL_NETLIST) 2>&1 \
	    | tee $(CHECKS_BUILD)/logs/check_report_ready.log

# Faults planted in copies of the final netlist, each with the finding it must give
REPORT_READY_FAULTS = buffer_nand mux_input clock_gate other_flop lost_register swapped_states truncated
fault_buffer_nand = sed 's/^endmodule/ wire fault_tree, fault_out;\n \
    sg13g2_buf_1 fault_buffer (.A(report_ready), .X(fault_tree));\n \
    sg13g2_nand2_1 fault_nand (.A(fault_tree), .B(scan_en), .Y(fault_out));\n&/'
finding_buffer_nand = reaches fault_nand (sg13g2_nand2_1) pin A, a cell the select may not use
fault_mux_input = sed 's/^endmodule/ wire fault_out;\n \
    sg13g2_mux2_1 fault_mux (.A0(report_ready), .A1(scan_en), .S(scan_mode), .X(fault_out));\n&/'
finding_mux_input = reaches multiplexer fault_mux (sg13g2_mux2_1) on A0, not S
fault_clock_gate = sed 's/^endmodule/ wire fault_clock;\n \
    sg13g2_slgcp_1 fault_gate (.GATE(report_ready), .SCE(scan_en), .CLK(clk), .GCLK(fault_clock));\n&/'
finding_clock_gate = reaches the clock gate fault_gate (sg13g2_slgcp_1), enable GATE
fault_other_flop = sed 's/^endmodule/ wire fault_select, fault_out;\n \
    sg13g2_mux2_1 fault_mux (.A0(scan_en), .A1(scan_mode), .S(report_ready), .X(fault_select));\n \
    sg13g2_dfrbpq_1 fault_flop (.D(fault_select), .CLK(clk), .RESET_B(rst_n), .Q(fault_out));\n&/'
finding_other_flop = reaches fault_flop (sg13g2_dfrbpq_1) pin D, a flop of none of the five registers
fault_lost_register = sed 's/u_report\.u_queue\.count\[3\]\$$_DFF/u_report.u_queue.count_spare$$_DFF/'
finding_lost_register = no flop for u_report.u_queue.count[3]
fault_swapped_states = sed -e 's/u_report\.holding_valid_taken /fault_swap /g' \
    -e 's/u_report\.holding_valid_held /u_report.holding_valid_taken /g' -e 's/fault_swap /u_report.holding_valid_held /g'
finding_swapped_states = D of u_report.holding_valid is not report_ready ? taken : held
fault_truncated = head -n 100000
finding_truncated = unexpected end of file

# Expect the check to pass on the final netlist and to fail on each faulty copy with the fault's finding
REPORT_READY_FAULT_BUILD = $(CHECKS_BUILD)/report_ready_fault
check_report_ready_fault:
	rm -rf $(REPORT_READY_FAULT_BUILD) && mkdir -p $(REPORT_READY_FAULT_BUILD)
	$(PYTHON) scripts/check_report_ready.py --liberty $(LIBERTY_TYPICAL) $(FINAL_NETLIST) \
	    > $(REPORT_READY_FAULT_BUILD)/good.log 2>&1 \
	    || { tail -n 5 $(REPORT_READY_FAULT_BUILD)/good.log; echo "check_report_ready_fault: the good netlist fails"; exit 1; }
	@echo "check_report_ready_fault: good: $$(tail -n 1 $(REPORT_READY_FAULT_BUILD)/good.log)"
	@status=0; \
	$(foreach fault,$(REPORT_READY_FAULTS), \
	    $(fault_$(fault)) $(FINAL_NETLIST) > $(REPORT_READY_FAULT_BUILD)/$(fault).v; \
	    if $(PYTHON) scripts/check_report_ready.py --liberty $(LIBERTY_TYPICAL) $(REPORT_READY_FAULT_BUILD)/$(fault).v \
	        > $(REPORT_READY_FAULT_BUILD)/$(fault).log 2>&1; then \
	        echo "check_report_ready_fault: $(fault): the check passed"; status=1; \
	    elif grep -qF '$(finding_$(fault))' $(REPORT_READY_FAULT_BUILD)/$(fault).log; then \
	        echo "check_report_ready_fault: $(fault): failed with '$(finding_$(fault))'"; \
	    else \
	        echo "check_report_ready_fault: $(fault): failed without the expected finding"; status=1; \
	    fi;) \
	echo "check_report_ready_fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
