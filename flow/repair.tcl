# Placement repair

source flow/settings.tcl
source flow/reset_tree.tcl
load_checkpoint 9_stitch
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Build the reset tree
# The internal reset drives some 1,500 asynchronous resets. It gets its tree before any repair, which would otherwise
# grow chains of small buffers on it, and keeps it through every repair that follows.
build_reset_tree

# Buffer each spare flop's scan output beside the flop
# The repairs leave alone a net whose driver is dont_touch, so a held spare flop's wire to the next scan flop or to a
# scan_out pin would keep whatever slew its length gives. A buffer of its own, put in before the flops are held, takes
# the wire, and the repairs size and buffer it as any other driver.
set spare_outputs 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_flop$} [$inst getName] -> island]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "repair: [$inst getName] drives no scan net" }
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $spare_output_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_output_spare_$island -net_name scan_output_spare_${island}_q
    incr spare_outputs
}
puts "repair: $spare_outputs spare flop outputs buffered"
hold_spare_flops 1

# Buffer the ports
# Every port that switches gets a buffer of its own, so the outside sees one known cell at each pin.
buffer_ports

# Buffer scan_mode beside its pin
# buffer_ports leaves out the ports that the constraints hold constant, and scan_mode runs some 700 um to its first
# gate. The scan stitching gives scan_en its buffer in the same way.
set bterm [$block findBTerm scan_mode]
insert_buffer -net [[$bterm getNet] getName] -buffer_cell [lindex $scan_enable_cells 0] \
    -location [list [expr {$margin_x + 2.0}] [ord::dbu_to_microns [[$bterm getBBox] yMin]]] \
    -buffer_name scan_mode_input -net_name scan_mode_buffered

# Repair slew, capacitance and fanout, then the setup paths
# scan_mode is let free for the design repair, which otherwise skips its wire and the constant nets it drives. At 512
# points nothing else buffered them, and they reached 2 ns of slew on the placement estimate at the slow corner.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design {*}$design_margins
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Repair the slews that the setup repair left
# Its new drivers are sized for delay, and in the base one of them left 0.898 ns at its load.
estimate_parasitics -placement
repair_design {*}$design_margins

# Size the scan_mode buffer against the scan_en tree's aim
# Both modes hold scan_mode and scan_en constant, so the timer skips their nets until the case analysis is lifted.
# The repairs above have buffered the wire beyond the buffer by then. Both ports are set low again afterwards, as the
# functional constraints have them.
set mode_buffer [[lindex [reset_tree_loads [$bterm getNet]] 0] getInst]
if {![string match scan_mode_input* [$mode_buffer getName]]} {
    error "repair: scan_mode reaches [$mode_buffer getName] first, not its input buffer"
}
set mode_net [[reset_tree_output $mode_buffer] getNet]
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach name $scan_enable_cells {
    $mode_buffer swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set slew [reset_tree_worst_slew [list $mode_net]]
    if {$slew <= $scan_enable_slew} break
}
if {$slew > $scan_enable_slew} {
    error [format "repair: the scan_mode buffer leaves %.3f ns of slew with %s, over the %.2f ns aimed at" \
        $slew $name $scan_enable_slew]
}
puts [format "repair: scan_mode buffer %s is %s, worst slew at its %d loads %.3f ns" [$mode_buffer getName] $name \
    [llength [reset_tree_loads $mode_net]] $slew]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
check_placement -verbose
check_reset_tree

# Report the placed design
lassign [report_placed_timing 10_repair] setup tns hold
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
set file [open $build/10_repair.metrics w]
puts $file "stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,cells,cell_area_um2"
puts $file [format "placement,%.3f,%.3f,%.3f,%d,%.0f" $setup $tns $hold $cells $cell_area]
close $file
puts [format "repair: %d cells, %.0f um2" $cells $cell_area]

# Connect the new cells to the grid
connect_supplies

write_def $build/$design.placed.def
write_verilog $build/$design.placed.v
save_checkpoint 10_repair
