# Pin placement

source flow/settings.tcl
load_checkpoint 3_macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the pin positions, release 1.0's at 256 points
set positions_file $pin_table
set stream [open $positions_file]
set lines [split [read $stream] \n]
close $stream

# Keep one row a pin, stopping on a row that cannot be read
set header {pin edge layer x_um y_um width_um height_um}
set positions {}
set header_seen 0
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || (!$header_seen && [string index $line 0] eq "#")} continue
    set fields [split $line ,]
    if {!$header_seen} {
        if {$fields ne $header} { error "pins: $positions_file line $number is not the header [join $header ,]" }
        set header_seen 1
        continue
    }
    lassign $fields name edge layer x y width height
    set readable [expr {[llength $fields] == 7 && $name ne "" && $edge in {south west north east}}]
    foreach value [list $x $y $width $height] {
        if {![string is double -strict $value]} { set readable 0 }
    }
    if {!$readable || $width <= 0 || $height <= 0 || [$tech findLayer $layer] eq "NULL"} {
        error "pins: $positions_file line $number cannot be read: $line"
    }
    if {[dict exists $positions $name]} {
        error "pins: $positions_file line $number gives $name a second row"
    }
    dict set positions $name [list $edge $layer $x $y $width $height]
}
if {!$header_seen || [dict size $positions] == 0} {
    error "pins: $positions_file holds no pin row"
}

# Match every port with exactly one row
set unmatched 0
foreach bterm [$block getBTerms] {
    if {![dict exists $positions [$bterm getName]]} {
        puts "pins: port [$bterm getName] has no row in $positions_file"
        incr unmatched
    }
}
foreach name [dict keys $positions] {
    if {[$block findBTerm $name] eq "NULL"} {
        puts "pins: row $name in $positions_file names no port"
        incr unmatched
    }
}
if {$unmatched} { error "pins: $unmatched ports and rows do not match" }

# Place every port at its recorded centre, on its layer and at its size
dict for {name place} $positions {
    lassign $place edge layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}

# Stop on a pin that did not land exactly on its row and edge
set die [$block getDieArea]
set moved 0
dict for {name place} $positions {
    lassign $place edge layer x y width height
    set bterm [$block findBTerm $name]
    set want [lmap value [list [expr {$x - $width / 2.0}] [expr {$y - $height / 2.0}] \
        [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] { ord::microns_to_dbu $value }]
    set pins [$bterm getBPins]
    set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
    if {[llength $boxes] != 1} {
        puts "pins: $name has [llength $pins] pins and [llength $boxes] shapes, not one each"
        incr moved
        continue
    }
    set box [lindex $boxes 0]
    set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$have ne $want || [[$box getTechLayer] getName] ne $layer} {
        puts "pins: $name is at $have on [[$box getTechLayer] getName], its row gives $want on $layer"
        incr moved
    }
    set touched [dict create south [expr {[$box yMin] == [$die yMin]}] west [expr {[$box xMin] == [$die xMin]}] \
        north [expr {[$box yMax] == [$die yMax]}] east [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $touched $edge] || [llength [lsearch -all [dict values $touched] 1]] != 1} {
        puts "pins: $name at $have is not on the $edge edge alone"
        incr moved
    }
}
if {$moved} { error "pins: $moved ports are not where their rows place them" }
puts "pins: [dict size $positions] ports placed from $positions_file"

save_checkpoint 4_pins
