# Macro placement

source flow/settings.tcl
load_checkpoint 2_floorplan
set block [ord::get_db_block]

# Find the memories by their instance role
# Each memory keeps R0, so its pins face south toward the logic that reads it.
set macro [find_macros $block]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
proc snap {value} { expr {round($value / 0.005) * 0.005} }

# Place the delay-line wall along the north edge
# The stage-2 memory follows the stage-1 memory across one channel, so the two stages meet at the channel.
set delay256 [dict get $macro delay256]
set delay128 [dict get $macro delay128]
dict set origin delay256 [list $core_left [expr {$core_top - [height $delay256]}]]
dict set origin delay128 [list [expr {$core_left + [width $delay256] + $macro_channel}] [expr {$core_top - [height $delay128]}]]

# Stack the table memories down the west edge
set window [dict get $macro window]
set warp [dict get $macro warp]
set window_y [expr {$core_top - [height $delay256] - $macro_channel - [height $window]}]
set warp_y [expr {$window_y - $macro_channel - [height $warp]}]
dict set origin window [list $core_left $window_y]
dict set origin warp [list $core_left $warp_y]

# Put the spectrum on the east edge, above the band of the units that write and read it
# Power, peak, pair and the report register lie between its pins and the report pins, so its lower edge sits one
# band height above the south edge.
set spectrum [dict get $macro spectrum]
dict set origin spectrum [list [expr {$core_right - [width $spectrum]}] [expr {$core_bottom + $spectrum_band}]]

dict for {role inst} $macro {
    lassign [dict get $origin $role] x y
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu [snap $x]] [ord::microns_to_dbu [snap $y]]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-9s %-36s at (%.2f, %.2f) R0" $role [[$inst getMaster] getName] [snap $x] [snap $y]]
}

# Check the macros are legal
# Every macro lies in the core in R0, off the south edge, with the planned channel to every other one.
set insts [dict values $macro]
foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { error "macros: [$inst getName] is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    if {[$box yMin] == [$core yMin]} { error "macros: [$inst getName] sits on the south edge" }
    foreach other $insts {
        if {$other eq $inst} continue
        set second [$other getBBox]
        set dx [expr {max([$second xMin] - [$box xMax], [$box xMin] - [$second xMax])}]
        set dy [expr {max([$second yMin] - [$box yMax], [$box yMin] - [$second yMax])}]
        set channel [ord::dbu_to_microns [expr {max($dx, $dy)}]]
        if {$channel < $macro_channel} {
            error [format "macros: %s and %s are %.2f um apart" [$inst getName] [$other getName] $channel]
        }
    }
}
puts "macros: legal, R0, channels at least $macro_channel um"

# Keep standard cells off the macros and a halo around them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 3_macros
