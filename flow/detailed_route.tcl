# Detailed route

source flow/settings.tcl
set ::clock_tree_built 1
load_checkpoint 12_global_route
set block [ord::get_db_block]

# Place decap in the row gaps
# Decap placed after routing broke the kit's Metal1 spacing rule (M1.b), so it goes in ahead of the router, which
# then works round it. The drop of the grid, fed along its top stripes, guides where it goes first.
analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap $decap_target -cells $decap_cells
connect_supplies
check_placement -verbose

# Route on Metal1 to Metal5
# TopMetal1 carries only the grid, so signals stop at Metal5.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/13_detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Repair antennas left on the routed wires, then route the repairs
check_antennas -report_file $build/13_detailed_route.antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    connect_supplies
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build/13_detailed_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
    check_antennas -report_file $build/13_detailed_route.antenna.rpt
}
set antennas [ant::antenna_violation_count]
set markers [drc_marker_count $build/13_detailed_route.drc.rpt]
puts "route: $markers router markers, $antennas antenna violations"

save_checkpoint 13_detailed_route
