# Pin placement

source flow/settings.tcl
load_checkpoint 3_macros
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set track_x 0.48
set track_y 0.42

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Order the south edge as the hub does, west to east, each bus LSB first
set west_group [concat [bus sample_data 24] sample_valid sample_sweep [bus packet_data 32] packet_valid packet_ready]
set middle_group {clk rst_n}
set east_group [concat [bus report_data 64] report_valid report_ready]
set west_edge [concat scan_mode scan_en [lmap k {0 1 2 3 4 5 6 7} { list "scan_in\[$k\]" "scan_out\[$k\]" }]]
set west_edge [concat {*}$west_edge]

# Spread each group evenly over its half of the south edge
proc spread {pins first last layer edge} {
    global track_x track_y
    set count [llength $pins]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    set index 0
    foreach pin $pins {
        set at [expr {$first + $index * $step}]
        if {$edge eq "south"} {
            set location [list [expr {round($at / $track_x) * $track_x}] 0.0]
            set size {0.30 0.80}
        } else {
            set location [list 0.0 [expr {round($at / $track_y) * $track_y}]]
            set size {0.80 0.30}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

set middle [expr {$die_width / 2.0}]
spread $west_group [expr {$core_left + 20.0}] [expr {$middle - 30.0}] Metal2 south
spread $middle_group [expr {$middle - 2.4}] [expr {$middle + 2.4}] Metal2 south
spread $east_group [expr {$middle + 30.0}] [expr {$core_right - 20.0}] Metal2 south

# Put the scan ports on the west edge, below the lowest memory there
set lowest_macro [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getBBox] xMin] == [$core xMin]} {
        set lowest_macro [expr {min($lowest_macro, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
spread $west_edge [expr {$core_bottom + 20.0}] [expr {$lowest_macro - 20.0}] Metal3 west

# Check every port was placed
set planned [concat $west_group $middle_group $east_group $west_edge]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $planned} {
        error "pins: port [$bterm getName] has no planned place"
    }
}
puts "pins: [llength $planned] ports placed, [llength $west_edge] on the west edge"

save_checkpoint 4_pins
