# Floorplan

source flow/settings.tcl

# Read the netlist
read_layout_views
read_libraries
read_verilog $build/synth/$design.v
link_design $design
read_constraints
set block [ord::get_db_block]

# Add up the scan-inserted cell area and the macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: scan-inserted cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the outline frozen at RTL freeze
# The die stays fixed from then on, so a netlist change moves the utilization and never the outline.
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay routing tracks on the cell grid
# The library's own pitches miss the cell grid, so every routing layer takes 0.48 um across and 0.42 um upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Keep the report unit's next-state nets through every repair
# report_ready selects between these kept nets last, and a repair that rebuilds the logic behind one of them
# drops its name, so the select can no longer be checked on the final netlist.
set kept 0
foreach net [$block getNets] {
    if {[regexp {^u_report\.(u_queue\.)?[a-z_]+_(taken|held)(\\?\[\d+\\?\])?$} [$net getName]]} {
        $net setDoNotTouch 1
        incr kept
    }
}
if {$kept != 146} { error "floorplan: $kept next-state nets of the report unit found, not 146" }
puts "floorplan: $kept next-state nets of the report unit kept"

save_checkpoint 2_floorplan
