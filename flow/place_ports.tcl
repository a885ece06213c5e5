# Port register placement

source flow/settings.tcl
load_checkpoint 7_fft
set block [ord::get_db_block]

# Find each stream port's registers
# The walk runs through logic from an input to the registers that load it, and from an output back to the registers
# that drive it. It stops at registers, clock gates and macros.
proc port_walk {bterm} {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || $input == [$iterm isOutputSignal]} continue
            if {[register_like $inst]} {
                set master [$inst getMaster]
                if {![$master isBlock] && [$master findMTerm GCLK] eq "NULL" && [$mterm getName] in {D Q Q_N}} {
                    dict set found $inst 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND} || $input != [$other isOutputSignal]} continue
                lappend queue [$other getNet]
            }
        }
    }
    dict keys $found
}

set registers_of {}
set ports_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(sample|packet|report)_} $name]} continue
    set registers [port_walk $bterm]
    dict set registers_of $name $registers
    foreach inst $registers { dict lappend ports_of $inst $name }
}

# Give each register the port with the fewest registers, its data bit
# A register that only control ports reach, such as a valid or ready, is left to the placer when they reach many.
set targets {}
dict for {inst names} $ports_of {
    set best ""
    foreach name $names {
        set count [llength [dict get $registers_of $name]]
        if {$best eq "" || $count < [lindex $best 1]} { set best [list $name $count] }
    }
    lassign $best name count
    if {$count > $port_register_limit} continue
    set pin [[$block findBTerm $name] getBBox]
    lappend targets [list $inst $name [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
}

# Add the reset synchronizer's stages at rst_n where the size asks for it
set synchronizer {}
if {$reset_sync_beside_pin} {
    set pin [[$block findBTerm rst_n] getBBox]
    foreach stage {stage0 stage1 stage2} {
        set inst [$block findInst "u_reset_sync.$stage\$_DFF_P_"]
        if {$inst eq "NULL"} { error "ports: no register u_reset_sync.$stage" }
        lappend synchronizer $inst
        lappend targets [list $inst rst_n [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
    }
}

# Pack the registers into the rows above the port buffers, each as near its pin as the row allows
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set row_height 3.78
set row_ends {}
set row_orient {}
foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }
set placed 0
set worst 0.0
foreach target [lsort -real -index 2 $targets] {
    lassign $target inst name pin_x pin_y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set want [expr {min(max(round(($pin_x - $width / 2.0) / 0.48) * 0.48, $core_left), $core_right - $width)}]
    set spot ""
    for {set row $port_register_first_row} {$row < $port_register_first_row + $port_register_rows} {incr row} {
        set free [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : $core_left}]
        set x [expr {max($want, $free)}]
        if {$spot eq "" || abs($x - $want) < abs([lindex $spot 1] - $want)} { set spot [list $row $x] }
    }
    lassign $spot row x
    set y [expr {$core_bottom + $row * $row_height}]
    dict set row_ends $row [expr {$x + $width}]
    $inst setOrient [dict get $row_orient [ord::microns_to_dbu $y]]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set distance [expr {hypot($x + $width / 2.0 - $pin_x, $y + $row_height / 2.0 - $pin_y)}]
    set worst [expr {max($worst, $distance)}]
    incr placed
}
puts [format "ports: %d port registers fixed beside their pins, farthest %.1f um from its pin" \
    [expr {$placed - [llength $synchronizer]}] $worst]
foreach inst $synchronizer {
    lassign [$inst getLocation] x y
    puts [format "ports: %s fixed at (%.2f, %.2f) um beside rst_n" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
dict for {name registers} $registers_of {
    if {[llength $registers] > $port_register_limit} {
        puts "ports: $name reaches [llength $registers] registers, left to the placer"
    }
}

# Fix each memory's read-data registers in the rows just below its pins
# The slowest memory leaves about 1.1 ns after its clock-to-data time, so a register that captures straight from a
# data output sits under that pin wherever the placer puts the rest of its unit.
set placed 0
set worst 0.0
dict for {role inst} [find_macros $block] {
    set plan [read_register_plan $block $inst]
    foreach spot $plan {
        lassign $spot register x y pin_x pin_y
        set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
        $register setOrient [dict get $row_orient [ord::microns_to_dbu $y]]
        $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $register setPlacementStatus FIRM
        set worst [expr {max($worst, hypot($x + $width / 2.0 - $pin_x, $y + $row_height / 2.0 - $pin_y))}]
        incr placed
    }
    puts "ports: $role memory, [llength $plan] read-data registers fixed below its pins"
}
puts [format "ports: %d read-data registers fixed, farthest %.1f um from its memory pin" $placed $worst]

save_checkpoint 7_ports
