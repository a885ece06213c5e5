# Outline from the synthesized netlist

source flow/settings.tcl
set target 0.52
set ratio 1.6
set row_height 3.78
set site_width 0.48

read_layout_views
read_libraries
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# Add up the scan-inserted cell area and the macro area, as the floorplan does
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "outline: %s, scan-inserted cells %.0f um2, macros %.1f um2" $design $cell_area $macro_area]

# Size the core for the target, then snap it to whole rows
# The rows are taken down to a whole number, the die adds the margins, and its width is 1.6 times its height on
# the site grid, which is how the base's outline of 1,917.12 x 1,198.26 um came out.
set core_area [expr {($cell_area + $macro_area) / $target}]
set height [expr {sqrt($core_area / $ratio)}]
puts [format "outline: core area %.0f um2 at %.0f%%, %.2f x %.2f um at %.1f:1" \
    $core_area [expr {100 * $target}] [expr {$ratio * $height}] $height $ratio]
set rows [expr {int(floor($height / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {round($ratio * $die_height / $site_width)}]
set die_width [expr {$sites * $site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$rows * $row_height}]
puts [format "outline: %d rows of %.2f um, die %.2f x %.2f um (%d sites wide, %.4f:1), core %.2f x %.2f um" \
    $rows $row_height $die_width $die_height $sites [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: core %.0f um2, die %.0f um2, starting utilization %.2f%%" [expr {$core_width * $core_height}] \
    [expr {$die_width * $die_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
