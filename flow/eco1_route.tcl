# ECO 1 routing

source flow/settings.tcl
source flow/reset_tree.tcl
set ::clock_tree_built 1
load_checkpoint 1_patch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set snapshot [layout_snapshot]

# Route the changed nets again
# Their old wires reach pins that the patch moved to other nets, so they go before the incremental route.
set file [open $build/1_patch.nets]
set changed [split [string trim [read $file]] \n]
close $file
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1 route: net $name of the patch is gone" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/2_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Check antennas on the new wires
# A repair needs room for diodes beside the gates, which the fill cells hold, so a violation stops the stage here.
check_antennas -report_file $build/2_route.antenna.rpt
set antennas [ant::antenna_violation_count]
set markers [drc_marker_count $build/2_route.drc.rpt]
puts "eco1 route: [llength $changed] nets routed again, $markers router markers, $antennas antenna violations"
if {$markers > 0} { error "eco1 route: $markers router markers left, see $build/2_route.drc.rpt" }
if {$antennas > 0} { error "eco1 route: $antennas antenna violations, see $build/2_route.antenna.rpt" }

# Fill any gap left in the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_reset_tree
set changes [layout_changes $snapshot]
if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]] || [llength [dict get $changes removed]]} {
    error "eco1 route: cells moved, resized or removed while routing"
}
puts "eco1 route: [llength [dict get $changes added]] fill cells added"
save_checkpoint 2_route
