# Functional mode

# Clock
# One layout serves two grades: 8.333 ns (120 MHz) and 6.944 ns (144 MHz). Every run names the grade's period as
# PERIOD in its environment, and a run that names none stops here.
set period $::env(PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan mode is low in operation, so the reset bypass and the forced memory hold it selects are not timed here.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in operation, so the scan data pins and the clock gates' test enable carry no path here.
set_case_analysis 0 [get_ports scan_en]
# The spare flops' clock gates hold GATE low through tie cells, so in operation those flops stand still. The gates
# are timed open, as an ECO that takes a spare flop leaves its gate, so that the gated branches stay built, balanced
# and timed. The gates exist from the spares stage on.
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

# Sample stream
set sample_inputs [get_ports {sample_data[*] sample_valid sample_sweep}]
set_input_delay {*}$outside -max 3.3 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Packet stream
set packet_inputs [get_ports {packet_data[*] packet_valid}]
set_input_delay {*}$outside -max 4.2 $packet_inputs
set_input_delay {*}$outside -min 0.0 $packet_inputs
set_output_delay {*}$outside -max 4.2 [get_ports packet_ready]
set_output_delay {*}$outside -min 0.0 [get_ports packet_ready]

# Report stream
# report_ready selects the output register's next word directly, with no register of its own, so the period less
# 3.8 ns is left for it inside.
set_input_delay {*}$outside -max 3.8 [get_ports report_ready]
set_input_delay {*}$outside -min 0.0 [get_ports report_ready]
set report_outputs [get_ports {report_data[*] report_valid}]
set_output_delay {*}$outside -max 3.8 $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Reset
# rst_n is asserted asynchronously and reaches only the first synchronizer stage in this mode, so its wire is bounded
# to 2.8 ns, a third of the 120 MHz cycle, instead of being timed against a clock edge. The bound is the same in both
# grades: the synchronizer's three stages settle an edge placed anywhere in the cycle.
# The input delay of 0 only gives the bound a start. It names the clock alone, because a reference pin would add the
# tree's latency to a bound that ignores clock latency.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 2.8 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning on this asynchronous input, because the synchronizer absorbs any edge placement.
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# The scan ports carry nothing in operation, where scan_en holds every flop on its functional input. Their paths are
# bounded to one cycle so that they stay timed, and the zero delays only give the bounds a start.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0.0 $scan_inputs
set_output_delay {*}$outside 0.0 $scan_outputs
set_max_delay $period -from $scan_inputs
set_max_delay $period -to $scan_outputs
