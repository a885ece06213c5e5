# Global route

source flow/settings.tcl
source flow/reset_tree.tcl
set ::clock_tree_built 1
load_checkpoint 11_clock_tree
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Keep Metal1 wires clear of the memories' edges
# The memories' own Metal1 reaches their boundary, which their abstracts do not show, so a wire on the track just
# below a memory breaks the kit's wide-line spacing (M1.e, 0.22 um).
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keep [ord::microns_to_dbu $macro_metal1_keepout]
foreach inst [dict values [find_macros $block]] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}

# Set the routing layers and their capacity
# Metal2 takes the cells' pin access and most short wires, so it keeps the most room in reserve.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route and stop on any overflow
global_route -congestion_iterations 100 -congestion_report_file $build/12_global_route.congestion.rpt -verbose

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
connect_supplies

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

# Report the routed estimate
estimate_parasitics -global_routing
report_placed_timing 12_global_route global_routing

check_reset_tree
save_checkpoint 12_global_route
