# Scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan mode is high through shift, so the internal reset follows rst_n and the memories stay disabled.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is high through shift, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The spare flops' clock gates hold GATE low through tie cells and open through SCE here. The sign-off timer stops
# the clock at a gate whose GATE is constant 0 whatever its SCE, which would leave the spare flops unclocked, so GATE
# is set to 1, the state that scan_en gives the gate's latch.
set spare_gates [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_gates]} { set_case_analysis 1 $spare_gates }

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation and design rules
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]
# Transition limit at the slow corner on every net (specification, Transition limit)
set_max_transition 0.7 [current_design]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset and functional ports
# The tester holds rst_n high and the functional inputs steady through shift, and ignores the functional outputs.
# Their paths are bounded to one shift cycle so that they stay timed, and the zero delays only give the bounds a start.
set tester_inputs [get_ports {rst_n sample_data[*] sample_valid sample_sweep packet_data[*] packet_valid report_ready}]
set tester_outputs [get_ports {packet_ready report_data[*] report_valid}]
set_input_delay {*}$outside 0.0 $tester_inputs
set_output_delay {*}$outside 0.0 $tester_outputs
set_max_delay 40.0 -from $tester_inputs
set_max_delay 40.0 -to $tester_outputs
