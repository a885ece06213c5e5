# Spare cells

source flow/settings.tcl
source flow/reset_tree.tcl
load_checkpoint 8_global
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Collect the places that islands keep clear of
# Memories with their halos, where the rows are cut, and the bit-slice columns with a margin, since those are
# placed by script and stay put.
set clear {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [dict values [find_macros $block]] {
    set box [$inst getBBox]
    lappend clear [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set columns [fft_columns $block]
set margin [ord::microns_to_dbu $spare_clearance]
foreach box $columns {
    lassign $box x0 y0 x1 y1
    lappend clear [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
puts "spares: [llength $clear] areas to keep clear of, [llength $columns] of them bit-slice columns"

# Test an island's footprint about a spot
# The cells go in rows from 12 um left of the spot to a little past 12 um right of it, two or three rows up.
proc spare_spot_free {x y clear} {
    set left [expr {$x - [ord::microns_to_dbu 14.0]}]
    set right [expr {$x + [ord::microns_to_dbu 22.0]}]
    set bottom [expr {$y - [ord::microns_to_dbu 2.0]}]
    set top [expr {$y + [ord::microns_to_dbu 12.0]}]
    foreach box $clear {
        lassign $box x0 y0 x1 y1
        if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} { return 0 }
    }
    return 1
}

# Lay the islands on a square grid
# A grid point in a kept area moves to the nearest free point within a quarter pitch, or is dropped.
set pitch [ord::microns_to_dbu $spare_pitch]
set edge [ord::microns_to_dbu $spare_edge]
set step [ord::microns_to_dbu 6.0]
set offsets {}
for {set dy 0} {$dy <= $pitch / 4} {incr dy $step} {
    for {set dx 0} {$dx <= $pitch / 4} {incr dx $step} {
        foreach sx {1 -1} {
            foreach sy {1 -1} {
                lappend offsets [list [expr {$dx + $dy}] [expr {$sx * $dx}] [expr {$sy * $dy}]]
            }
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]
set islands {}
set dropped 0
set columns [expr {int(([$core dx] - 2 * $edge) / $pitch) + 1}]
set rows [expr {int(([$core dy] - 2 * $edge) / $pitch) + 1}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch}]
        set y [expr {$y_start + $row * $pitch}]
        set spot ""
        foreach offset $offsets {
            lassign $offset - dx dy
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {$px < [$core xMin] + $edge || $px > [$core xMax] - $edge} continue
            if {$py < [$core yMin] + $edge || $py > [$core yMax] - $edge} continue
            if {[spare_spot_free $px $py $clear]} {
                set spot [list $px $py]
                break
            }
        }
        if {$spot eq ""} {
            incr dropped
            continue
        }
        lappend islands [list $row $column {*}$spot]
    }
}
puts "spares: grid of $columns by $rows at [format %.0f $spare_pitch] um, [llength $islands] islands, $dropped points dropped"

# Add islands where logic is out of reach
# Logic in the channels beside the memories can lie farther than the reach from every grid island. An island is
# added at the free point within reach of the farthest such cell that brings the most cells into reach, until
# every logic cell is within reach.
# A cell with no free point within the reach is left as it is, and the farthest cell is reported.
set reach [ord::microns_to_dbu $spare_reach]
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set nearest [lmap cell $cells { expr {1 << 40} }]
proc spare_reach_update {cells nearest x y} {
    set updated {}
    foreach cell $cells distance $nearest {
        lassign $cell cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        lappend updated [expr {$d < $distance ? $d : $distance}]
    }
    return $updated
}
foreach island $islands {
    set nearest [spare_reach_update $cells $nearest [lindex $island 2] [lindex $island 3]]
}
set wide_offsets {}
set wide_step $step
for {set dy 0} {$dy <= $reach} {incr dy $wide_step} {
    for {set dx 0} {$dx <= $reach - $dy} {incr dx $wide_step} {
        foreach sx {1 -1} {
            foreach sy {1 -1} {
                lappend wide_offsets [list [expr {$dx + $dy}] [expr {$sx * $dx}] [expr {$sy * $dy}]]
            }
        }
    }
}
set wide_offsets [lsort -integer -index 0 $wide_offsets]
set added 0
set unplaced 0
while 1 {
    set worst 0
    set index -1
    set i 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set index $i
        }
        incr i
    }
    if {$worst <= $reach} break
    lassign [lindex $cells $index] x y
    set uncovered {}
    foreach cell $cells distance $nearest {
        if {$distance > $reach} { lappend uncovered $cell }
    }
    set spot ""
    set best 0
    foreach offset $wide_offsets {
        lassign $offset - dx dy
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < [$core xMin] + $edge || $px > [$core xMax] - $edge} continue
        if {$py < [$core yMin] + $edge || $py > [$core yMax] - $edge} continue
        if {![spare_spot_free $px $py $clear]} continue
        set covered 0
        foreach cell $uncovered {
            lassign $cell cx cy
            if {abs($cx - $px) + abs($cy - $py) <= $reach} { incr covered }
        }
        if {$covered > $best} {
            set best $covered
            set spot [list $px $py]
        }
    }
    if {$spot eq ""} {
        lset nearest $index [expr {-$worst}]
        incr unplaced
        continue
    }
    lappend islands [list -1 -1 {*}$spot]
    set nearest [spare_reach_update $cells $nearest {*}$spot]
    incr added
}
set farthest [tcl::mathfunc::max {*}[lmap distance $nearest { expr {abs($distance)} }]]
puts [format "spares: %d islands added for reach, %d in all, %d cells with no free place nearby, farthest cell %.1f um" \
    $added [llength $islands] $unplaced [ord::dbu_to_microns $farthest]]

# Find the nets that the spare flops join
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [reset_tree_root $block] reset_net
puts "spares: flops join [$reset_net getName] and [$scan_enable getName], and gates of [$clock_net getName]"

# Make each island
# Cells go in two rows about the island's centre, and every input is tied through the island's own tie cells, at
# most eight pins to each, within the library's fanout limit. Gates stay dont_touch through every repair, but the
# flop does not, because a dont_touch flop stops the clock tree builder. The flop's scan input reads its own output
# until the chains are stitched, as every other flop's does. Its clock pin waits for the island's group gate.
set row_height [ord::microns_to_dbu 3.78]
set file [open $build/spares.csv w]
puts $file "island,row,column,x_um,y_um"
set created 0
set tie_nets {}
set spare_flops {}
set index 0
foreach island $islands {
    lassign $island row column x y
    set prefix [format "spare_%02d" $index]
    puts $file [format "%d,%d,%d,%.2f,%.2f" $index $row $column [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set ties {}
    set tied 0
    set left [expr {$x - [ord::microns_to_dbu 12.0]}]
    set place_x $left
    set place_y $y
    foreach {kind master} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
        if {$place_x > $x + [ord::microns_to_dbu 12.0]} {
            set place_x $left
            set place_y [expr {$place_y + $row_height}]
        }
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        set place_x [expr {$place_x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.48]}]
        incr created
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND CLOCK RESET}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$kind eq "flop" && $pin ne "D"} continue
            if {$tied % 8 == 0} {
                set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${prefix}_tie[expr {$tied / 8}]]
                set net [odb::dbNet_create $block ${prefix}_low[expr {$tied / 8}]]
                [$tie findITerm L_LO] connect $net
                $tie setLocation $place_x $place_y
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                lappend tie_nets $net
                set place_x [expr {$place_x + [[$tie getMaster] getWidth] + [ord::microns_to_dbu 0.48]}]
                incr created
            }
            $iterm connect $net
            incr tied
        }
        if {$kind eq "flop"} {
            dict set spare_flops $index $inst
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable
            set output [odb::dbNet_create $block ${prefix}_flop_q]
            [$inst findITerm Q] connect $output
            [$inst findITerm SCD] connect $output
        } else {
            $inst setDoNotTouch 1
        }
    }
    incr index
}
close $file
puts "spares: $created cells in [llength $islands] islands"

# Group the islands for the clock gates
# Each box of islands is halved across its longer side, and the halves take shares of the islands in proportion to
# the gates they need, so no group exceeds the limit and the gate count stays the least.
proc spare_groups {members most} {
    set count [llength $members]
    set gates [expr {($count + $most - 1) / $most}]
    if {$gates <= 1} { return [list $members] }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $members]
    set lower [expr {round(double($count) * ($gates / 2) / $gates)}]
    concat [spare_groups [lrange $sorted 0 [expr {$lower - 1}]] $most] [spare_groups [lrange $sorted $lower end] $most]
}
set members {}
set index 0
foreach island $islands {
    lappend members [list $index [lindex $island 2] [lindex $island 3]]
    incr index
}
set groups [spare_groups $members $spare_gate_group]

# Make each group's gate
# The gate stands at the free spot nearest the centre of its islands, between a tie-low that holds GATE off and a
# tie-high whose net is left for an ECO that opens the gate. SCE takes scan_en, so the flops still shift. The ties
# and their nets are dont_touch, but the gate is not, because the scan stitching moves every scan enable pin onto
# its buffer tree.
proc spare_row {block y} {
    set best ""
    foreach row [$block getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $row $distance] }
    }
    lindex $best 0
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gate_master [$db findMaster $spare_gate_cell]
set low_master [$db findMaster $spare_tie_cell]
set high_master [$db findMaster $spare_gate_high_cell]
set file [open $build/spare_gates.csv w]
puts $file "gate,x_um,y_um,islands"
set gate_index 0
foreach group $groups {
    set name [format "spare_gate_%02d" $gate_index]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / double([llength $group]))}]
    # Snap each free spot to a row, and take the first whose three cells miss every fixed cell
    # Legalization otherwise pushes a tie up to 18 um from its gate, so the cells are placed on a row's sites and
    # fixed, and the logic around them moves instead. Two fixed cells that overlap can't be legalized.
    set spot ""
    foreach offset $wide_offsets {
        lassign $offset - dx dy
        if {![spare_spot_free [expr {$x + $dx}] [expr {$y + $dy}] $clear]} continue
        set row [spare_row $block [expr {$y + $dy}]]
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set snap_x [expr {$row_x + round(double($x + $dx - $row_x) / $site) * $site}]
        set left [expr {$snap_x - [$low_master getWidth] - [ord::microns_to_dbu 0.48]}]
        set right [expr {$snap_x + [$gate_master getWidth] + [$high_master getWidth] + [ord::microns_to_dbu 0.48]}]
        set top [expr {$row_y + [$gate_master getHeight]}]
        set blocked 0
        foreach box $fixed_boxes {
            lassign $box x0 y0 x1 y1
            if {$right > $x0 && $left < $x1 && $top > $y0 && $row_y < $y1} { set blocked 1; break }
        }
        if {$blocked} continue
        set spot [list $snap_x $row_y $row]
        break
    }
    if {$spot eq ""} { error "spares: no free spot within reach of the centre of $name's group" }
    lassign $spot x y row

    set gate [odb::dbInst_create $block $gate_master $name]
    set low [odb::dbInst_create $block $low_master ${name}_tielo]
    set high [odb::dbInst_create $block $high_master ${name}_tiehi]
    set place_x [expr {$x - [$low_master getWidth] - [ord::microns_to_dbu 0.48]}]
    foreach inst [list $low $gate $high] {
        $inst setOrient [$row getOrient]
        $inst setLocation $place_x $y
        $inst setPlacementStatus FIRM
        set place_x [expr {$place_x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.48]}]
        incr created
    }
    set low_net [odb::dbNet_create $block ${name}_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    set clock [odb::dbNet_create $block ${name}_clock]
    $clock setSigType CLOCK
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    lappend tie_nets $low_net $high_net
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $low_net
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $clock
    foreach member $group {
        [[dict get $spare_flops [lindex $member 0]] findITerm CLK] connect $clock
    }
    foreach inst [list $low $high] { $inst setDoNotTouch 1 }
    set served [lmap member $group { format spare_%02d [lindex $member 0] }]
    puts $file [format "%s,%.2f,%.2f,%s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $served " "]]
    incr gate_index
}
close $file
foreach net $tie_nets { $net setDoNotTouch 1 }
set sizes [lmap group $groups { llength $group }]
puts "spares: $gate_index spare gates serve groups of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] islands"

# Legalize the islands among the placed cells
detailed_placement
check_placement -verbose
connect_supplies

save_checkpoint 8_spares
