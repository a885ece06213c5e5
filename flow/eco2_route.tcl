# ECO 2 routing

source flow/settings.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/1_patch.odb
set block [ord::get_db_block]

# Read the edited nets, and those of them that keep their wires
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}
set edited [read_names $build/edited_nets.txt]
set branches {}
foreach line [read_names $build/extended_nets.txt] {
    dict set branches [lindex $line 0] [lrange $line 1 end]
}
set extended [dict keys $branches]
foreach name $edited {
    if {[$block findNet $name] eq "NULL"} { error "eco: edited net $name is not in the database" }
}

# List a net's wire shapes, each as its layer or via and its box
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set list {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $list
}
# Test whether a shape is still drawn among a list of shapes
# A new branch can split an old segment at the junction, so a segment counts as kept when same-layer shapes that
# span its width cover its whole length.
proc shape_kept {shape shapes} {
    if {$shape in $shapes} { return 1 }
    lassign $shape layer x0 y0 x1 y1
    set across [expr {$x1 - $x0 > $y1 - $y0 ? "x" : "y"}]
    set spans {}
    foreach other $shapes {
        lassign $other other_layer ox0 oy0 ox1 oy1
        if {$other_layer ne $layer} continue
        if {$across eq "x" && $oy0 <= $y0 && $oy1 >= $y1 && $ox1 > $x0 && $ox0 < $x1} { lappend spans [list $ox0 $ox1] }
        if {$across eq "y" && $ox0 <= $x0 && $ox1 >= $x1 && $oy1 > $y0 && $oy0 < $y1} { lappend spans [list $oy0 $oy1] }
    }
    set reach [expr {$across eq "x" ? $x0 : $y0}]
    set end [expr {$across eq "x" ? $x1 : $y1}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span first last
        if {$first > $reach} { return 0 }
        set reach [expr {max($reach, $last)}]
    }
    expr {$reach >= $end}
}

set before {}
foreach name $edited {
    dict set before $name [wire_shapes [$block findNet $name]]
}

# Hold every other net as it is
# The router would otherwise move neighbours and clock trunks to make way. Each held net becomes special for the
# route, with its wire copied as special shapes that the router sees as fixed, and its own wire set aside.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getName] in $edited && [$net getName] ni $extended)} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set box [$shape getBox]
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    $wire detach
    lappend held [list $net $wire]
}
puts "eco: [llength $held] nets held, [expr {[llength $edited] - [llength $extended]}] routed whole"

# Route a branch to each pin that a kept net gains
# A net that only gains a pin keeps its wire, held with the rest, and its new pins move to a branch net of their own.
# The branch ends on a terminal drawn over the old wire's segment nearest to the new pin, on Metal2 to Metal4 and
# at least 2 um long, whose
# held shapes are taken out for the route. After the route the branch's wire joins the net's wire, which then
# touches that segment.
proc find_iterm {block name} {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for pin $name" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $name" }
    return $iterm
}
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}
# A tap on a lower layer counts as nearer by this much a layer. A new pin that joins its net on Metal4 sees the
# net's long upper wires before it reaches the net's antenna diodes, which broke the antenna rule on Metal4.
set eco_tap_layer_cost [ord::microns_to_dbu 50.0]
set tech [ord::get_db_tech]
set moved {}
set index 0
dict for {name pins} $branches {
    set net [$block findNet $name]
    set new [lmap pin $pins { find_iterm $block $pin }]
    lassign [iterm_place [lindex $new 0]] x y
    set tap ""
    foreach shape [dict get $before $name] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {Metal2 Metal3 Metal4}} continue
        if {max($x1 - $x0, $y1 - $y0) < [ord::microns_to_dbu 2.0]} continue
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {$distance + [lsearch {Metal2 Metal3 Metal4} $layer] * $eco_tap_layer_cost}]
        if {$tap eq "" || $distance < [lindex $tap 1]} { set tap [list $shape $distance] }
    }
    if {$tap eq ""} { error "eco: $name has no wire on Metal2 to Metal4 to branch from" }
    lassign [lindex $tap 0] layer x0 y0 x1 y1

    # Keep the branch off the segment's ends, where the old wire's vias stand
    # A branch via dropped onto one of them is a cut short within the net.
    set inset [ord::microns_to_dbu 0.5]
    if {$x1 - $x0 >= $y1 - $y0} {
        set x0 [expr {$x0 + $inset}]
        set x1 [expr {$x1 - $inset}]
    } else {
        set y0 [expr {$y0 + $inset}]
        set y1 [expr {$y1 - $inset}]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbSBox_destroy $box
            }
        }
    }
    set branch [odb::dbNet_create $block eco2_branch_$index]
    foreach iterm $new { move_pin $iterm $branch }
    set terminal [odb::dbBTerm_create $branch eco2_tap_$index]
    $terminal setIoType INOUT
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    lappend moved [list $net $branch $new $terminal]
    puts [format "eco: %s branches from its %s segment at %.2f %.2f um to %s" $name $layer \
        [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [join $pins {, }]]
    incr index
}

# Route the edited nets and branches below Metal5
# Metal5, TopVia1 and TopMetal1 keep their masks, so the new wires use Metal1 to Metal4 and their vias. An antenna is
# mended by a bridge on another layer, never by a diode, which would be a new cell.
set_routing_layers -signal $eco_layers -clock $eco_layers
set cells [llength [$block getInsts]]
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $eco_layers -] 1] \
    -output_drc $build/2_route.drc.rpt -bridge_antennas -verbose 1
if {[llength [$block getInsts]] != $cells} { error "eco: the router added cells" }

# Give the held nets back their own wires
foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}

# Join each branch to its net
foreach entry $moved {
    lassign $entry net branch iterms terminal
    set wire [$branch getWire]
    if {$wire eq "NULL"} { error "eco: [$branch getName] for [$net getName] was not routed" }
    odb::dbWire_append [$net getWire] $wire
    odb::dbBTerm_destroy $terminal
    foreach iterm $iterms {
        move_pin $iterm $net
    }
    odb::dbNet_destroy $branch
}

# Check that the nets which gained a pin kept every old shape and no new wire reached Metal5
foreach name $edited {
    set after [wire_shapes [$block findNet $name]]
    if {$name in $extended} {
        set lost [lmap shape [dict get $before $name] { expr {[shape_kept $shape $after] ? [continue] : $shape} }]
        if {[llength $lost]} { error "eco: $name lost [llength $lost] of its old shapes, such as [lindex $lost 0]" }
    }
    foreach shape $after {
        if {$shape in [dict get $before $name]} continue
        if {[regexp {^(Metal5|Via4|TopVia1|TopMetal1)} [lindex $shape 0]]} { error "eco: $name has a new shape on [lindex $shape 0]" }
    }
}
puts "eco: [llength $extended] nets kept their wires and gained branches, and no new wire is above Metal4"

# Check the whole layout
file delete $build/2_route.drc.rpt
detailed_route -check_only -output_drc $build/2_route.drc.rpt
if {![file exists $build/2_route.drc.rpt]} { error "eco: the router wrote no check report" }
check_antennas -report_file $build/2_route.antenna.rpt
set markers [drc_marker_count $build/2_route.drc.rpt]
set antennas [ant::antenna_violation_count]
set length 0
foreach name $edited {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "eco: edited net $name has no wire" }
    set length [expr {$length + [ord::dbu_to_microns [odb::dbWire_getLength $wire]]}]
    puts [format "eco: %s %.1f um" $name [ord::dbu_to_microns [odb::dbWire_getLength $wire]]]
}
puts [format "eco: %.1f um of new wire, %d router markers, %d antenna violations" $length $markers $antennas]
if {$markers > 0 || $antennas > 0} { error "eco: the routed edit is not clean" }

write_db $build/2_route.odb
