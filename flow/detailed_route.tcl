# Detailed route

source flow/settings.tcl
set ::clock_tree_built 1

# Insert the decap, or leave it out for a first layout whose power gives the tile table
if {$decap_table eq "none"} {
    puts "decap: none inserted, DECAP_TABLE is none"
    load_checkpoint 12_global_route
    set block [ord::get_db_block]
} else {
    source flow/decap.tcl
}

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
