# Longest wire a repeater drives

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set library $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set work [file normalize [expr {[info exists ::env(WIRE_LENGTH_DIR)] ? $::env(WIRE_LENGTH_DIR) : "build/wire_length"}]]
file mkdir $work

# Aim at the far end
# Repair aims below the limit by its slew margin, and the repeater's own input takes the aim too, since in a chain of
# repeaters it is the far end of the segment before.
set limit 0.7
set slew_margin 20
set aim [expr {$limit * (1.0 - $slew_margin / 100.0)}]
set input_slew $aim
set repeaters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set load_cell sg13g2_sdfrbpq_1
set load_pin D
set load_counts {1 4}
set lengths {}
for {set length 50} {$length <= 5000} {incr length 50} { lappend lengths $length }
set segments 40

# Read the wire values from the platform
# setRC.tcl is written as OpenROAD commands, so it is read in an interpreter of its own whose two commands only
# record their values. Any other command in it stops the run.
set reader [interp create -safe]
proc rc_options {command arguments} {
    set options [dict create]
    foreach {option value} $arguments { dict set options $option $value }
    foreach option {-resistance -capacitance} {
        if {![dict exists $options $option]} { error "wire length: $command $arguments gives no $option" }
    }
    list [dict get $options -resistance] [dict get $options -capacitance]
}
proc record_wire_rc {args} {
    global wire_rc
    if {[lindex $args 0] ni {-signal -clock}} { error "wire length: set_wire_rc $args names neither -signal nor -clock" }
    if {[lindex $args 0] eq "-signal"} { dict set wire_rc estimate [rc_options set_wire_rc [lrange $args 1 end]] }
}
proc record_layer_rc {args} {
    global wire_rc
    if {[lindex $args 0] eq "-via"} return
    if {[lindex $args 0] ne "-layer"} { error "wire length: set_layer_rc $args names no layer" }
    dict set wire_rc [lindex $args 1] [rc_options set_layer_rc [lrange $args 2 end]]
}
$reader alias set_wire_rc record_wire_rc
$reader alias set_layer_rc record_layer_rc
set wire_rc [dict create]
set rc_file [expr {[info exists ::env(WIRE_LENGTH_RC)] ? $::env(WIRE_LENGTH_RC) : "$platform/setRC.tcl"}]
if {![file isfile $rc_file]} { error "wire length: no wire values in $rc_file" }
puts "wire length: wire values from $rc_file"
set file [open $rc_file]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} { error "wire length: [file tail $rc_file] stops at a line: $message" }
interp delete $reader
set rc_sets {estimate Metal2 Metal3 Metal4 Metal5}
foreach name $rc_sets {
    if {![dict exists $wire_rc $name]} { error "wire length: [file tail $rc_file] gives no values for $name" }
    lassign [dict get $wire_rc $name] resistance capacitance
    if {![string is double -strict $resistance] || $resistance <= 0 || ![string is double -strict $capacitance] || $capacitance <= 0} {
        error "wire length: $name has resistance $resistance and capacitance $capacitance"
    }
    puts [format "wire length: %-8s %.3f ohm/um, %.4f fF/um" $name [expr {$resistance * 1e3}] [expr {$capacitance * 1e3}]]
}

# Write the netlist
# One repeater, wire and loads for every case, all repeaters fed from one port whose net has no wire.
set cases {}
foreach repeater $repeaters {
    foreach name $rc_sets {
        foreach loads $load_counts {
            foreach length $lengths {
                lappend cases [list $repeater $name $loads $length "${repeater}_${name}_${loads}_$length"]
            }
        }
    }
}
set file [open $work/wire_length.v w]
puts $file "module wire_length (in);\n  input in;"
foreach case $cases {
    lassign $case repeater name loads length tag
    puts $file "  wire w_$tag;\n  $repeater r_$tag (.A(in), .X(w_$tag));"
    for {set load 0} {$load < $loads} {incr load} {
        puts $file "  $load_cell l${load}_$tag (.${load_pin}(w_$tag));"
    }
}
puts $file "endmodule"
close $file

# Write each wire as a distributed line
# Every segment is a resistor with half its capacitance at each end, and the loads hang off the far end through
# resistors of a milliohm.
set file [open $work/wire_length.spef w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"wire_length\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"wire_length.tcl\""
puts $file "*VERSION \"1\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach case $cases {
    lassign $case repeater name loads length tag
    lassign [dict get $wire_rc $name] resistance capacitance
    set segment_r [expr {$resistance * $length / $segments}]
    set segment_c [expr {$capacitance * $length / $segments}]
    set net w_$tag
    puts $file [format "*D_NET %s %.6g\n*CONN\n*I r_%s:X O" $net [expr {$capacitance * $length}] $tag]
    for {set load 0} {$load < $loads} {incr load} { puts $file "*I l${load}_$tag:$load_pin I" }
    puts $file "*CAP"
    set nodes [list r_$tag:X]
    for {set node 1} {$node <= $segments} {incr node} { lappend nodes $net:$node }
    set index 0
    for {set node 0} {$node <= $segments} {incr node} {
        set share [expr {$node == 0 || $node == $segments ? 0.5 : 1.0}]
        puts $file [format "%d %s %.6g" [incr index] [lindex $nodes $node] [expr {$share * $segment_c}]]
    }
    puts $file "*RES"
    set index 0
    for {set node 1} {$node <= $segments} {incr node} {
        puts $file [format "%d %s %s %.6g" [incr index] [lindex $nodes [expr {$node - 1}]] [lindex $nodes $node] $segment_r]
    }
    for {set load 0} {$load < $loads} {incr load} {
        puts $file [format "%d %s l%d_%s:%s 1e-06" [incr index] [lindex $nodes end] $load $tag $load_pin]
    }
    puts $file "*END\n"
}
close $file
puts "wire length: [llength $cases] cases, $segments segments a wire, in $work"

# Time the cases at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $library
read_verilog $work/wire_length.v
link_design wire_length
read_spef $work/wire_length.spef
set_input_transition $input_slew [get_ports in]

# Check that every repeater's wire is annotated
# The loads' open outputs are listed as unannotated drivers and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "wire length: no annotation count in the report" }
set unannotated [lsearch -all -inline -regexp [split $annotation \n] {^\s*r_}]
if {[llength $unannotated] > 0} { error "wire length: [llength $unannotated] wires are not annotated, first [lindex $unannotated 0]" }

# Read the far-end transition of every case
# The worse of rise and fall at the worst load pin counts.
proc far_slew {tag loads} {
    global load_pin
    set worst 0.0
    for {set load 0} {$load < $loads} {incr load} {
        set pin [get_pins l${load}_$tag/$load_pin]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew]} { error "wire length: no $edge slew at l${load}_$tag/$load_pin" }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Time every case with both delay calculators
# The flow times with the default, dmp_ceff_elmore, and arnoldi follows the distributed line more closely. The shorter
# result holds.
set calculators {dmp_ceff_elmore arnoldi}
set slews [dict create]
foreach calculator $calculators {
    set_delay_calculator $calculator
    foreach case $cases {
        lassign $case repeater name loads length tag
        dict set slews $calculator $repeater $name $loads $length [far_slew $tag $loads]
    }
    puts "wire length: $calculator timed"
}

# Check that the transition grows with length
# dmp_ceff_elmore dips by up to about 10 ps where its effective capacitance changes step. Such a dip is listed, and
# one over 20 ps, or any dip of arnoldi, stops the run.
set dips_allowed {dmp_ceff_elmore 0.020 arnoldi 0.0}
foreach calculator $calculators {
    set dip_allowed [dict get $dips_allowed $calculator]
    foreach repeater $repeaters {
        foreach name $rc_sets {
            foreach loads $load_counts {
                set before 0.0
                foreach length $lengths {
                    set slew [dict get $slews $calculator $repeater $name $loads $length]
                    if {$slew < $before - $dip_allowed || ($dip_allowed == 0.0 && $slew <= $before)} {
                        error "wire length: $calculator gives $repeater on $name with $loads loads [format %.3f $slew] ns at $length um, [format %.3f $before] ns before"
                    }
                    if {$slew <= $before} {
                        puts [format "wire length: %s dips %.3f ns at %d um for %s on %s with %d loads" \
                            $calculator [expr {$before - $slew}] $length $repeater $name $loads]
                    }
                    set before [expr {max($before, $slew)}]
                }
            }
        }
    }
}

# Find where the far end meets the aim
proc crossing {calculator repeater name loads} {
    global slews lengths aim
    set previous_length 0
    set previous_slew 0.0
    foreach length $lengths {
        set slew [dict get $slews $calculator $repeater $name $loads $length]
        if {$slew > $aim} {
            if {$previous_length == 0} { error "wire length: $repeater on $name exceeds the aim at the first length" }
            return [expr {$previous_length + ($aim - $previous_slew) / ($slew - $previous_slew) * ($length - $previous_length)}]
        }
        set previous_length $length
        set previous_slew $slew
    }
    error "wire length: $repeater on $name with $loads loads stays within the aim up to [lindex $lengths end] um"
}

# Report the sweep on the estimate
set file [open $work/wire_length_sweep.csv w]
puts $file "calculator,repeater,rc,loads,length_um,far_slew_ns"
foreach calculator $calculators {
    puts [format "\nwire length: far-end transition (ns), %s, slow corner, placement estimate, input %.3f ns, one %s" \
        $calculator $input_slew $load_cell]
    puts [format "%8s %s" "um" [join [lmap repeater $repeaters {format %14s $repeater}] ""]]
    foreach length $lengths {
        if {$length % 100 != 0 || $length > 2000} continue
        puts [format "%8d %s" $length [join [lmap repeater $repeaters {format %14.3f [dict get $slews $calculator $repeater estimate 1 $length]}] ""]]
    }
    foreach case $cases {
        lassign $case repeater name loads length
        puts $file [format "%s,%s,%s,%d,%d,%.4f" $calculator $repeater $name $loads $length [dict get $slews $calculator $repeater $name $loads $length]]
    }
}
close $file

# Report the longest wire within the aim
puts [format "\nwire length: longest wire (um) whose far end stays within %.3f ns (%.2f ns less %d%%), the shorter of %s" \
    $aim $limit $slew_margin [join $calculators " and "]]
puts [format "%-14s %6s %s" repeater loads [join [lmap name $rc_sets {format %9s $name}] ""]]
set file [open $work/wire_length.csv w]
puts $file "repeater,loads,rc,[join [lmap calculator $calculators {format ${calculator}_um}] ,],longest_um"
foreach repeater $repeaters {
    foreach loads $load_counts {
        set row {}
        foreach name $rc_sets {
            set results [lmap calculator $calculators {crossing $calculator $repeater $name $loads}]
            set longest [tcl::mathfunc::min {*}$results]
            lappend row [format %9.0f $longest]
            puts $file [format "%s,%d,%s,%s,%.1f" $repeater $loads $name [join [lmap result $results {format %.1f $result}] ,] $longest]
        }
        puts [format "%-14s %6d %s" $repeater $loads [join $row ""]]
    }
}
close $file

# Compare with the resizer's own repeater spacing
# find_buffer_max_wire_length gives the spacing beyond which a repeater shortens the delay, from the wire values of
# the estimate. It does not look at transition.
lassign [dict get $wire_rc estimate] resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
puts "\nwire length: repeater spacing for least delay on the estimate, from the resizer"
foreach repeater $repeaters {
    set spacing [expr {[rsz::find_buffer_max_wire_length [get_lib_cells $repeater] [sta::cmd_scene]] * 1e6}]
    if {![string is double -strict $spacing] || $spacing <= 0} { error "wire length: the resizer gives no spacing for $repeater" }
    puts [format "%-14s %6.0f um" $repeater $spacing]
}
puts "wire length: tables written to $work/wire_length.csv and $work/wire_length_sweep.csv"
