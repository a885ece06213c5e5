# ECO 2 routing

source flow/settings.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/1_patch.odb
set block [ord::get_db_block]

# Read the edited nets
set file [open $build/edited_nets.txt]
set edited [split [string trim [read $file]] \n]
close $file
foreach name $edited {
    if {[$block findNet $name] eq "NULL"} { error "eco: edited net $name is not in the database" }
}

# Hold every other net as it is
# The router would otherwise move neighbours and clock trunks to make way. Each held net becomes special for the
# route, with its wire copied as special shapes that the router sees as fixed, and its own wire set aside.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $edited} continue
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
puts "eco: [llength $held] nets held, [llength $edited] routed"

# Route the edited nets below Metal5
# Metal5, TopVia1 and TopMetal1 keep their masks, so the new wires use Metal1 to Metal4 and their vias. An antenna
# is mended by a bridge on another layer, never by a diode, which would be a new cell.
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
