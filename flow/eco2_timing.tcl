# ECO 2 path timing

source flow/settings.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/route/$design.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extracted wires of the final stage
read_corner_parasitics {slow {func slow} fast {func fast}} \
    [list slow $build/route/${design}_slow.spef fast $build/route/${design}_fast.spef]

# Report the worst paths through the new wire and into the read-back bit
# Setup is read at the slow corner and hold at the fast one, at the period that PERIOD gives.
set file [open $build/eco2_paths_$::env(PERIOD).rpt w]
foreach net {eco2_read_bank eco2_readback_bit2} {
    foreach {delay scene} {max slow min fast} {
        set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -scenes $scene]
        if {[llength $paths] == 0} { error "eco timing: no $delay path through $net in scene $scene" }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "eco timing: %s, %s at %s, %.3f ns at %s ns" $net [dict get {max setup min hold} $delay] \
            $scene $slack $::env(PERIOD)]
        with_output_to_variable text { report_checks -through [get_nets $net] -path_delay $delay -scenes $scene \
            -fields {slew cap fanout} -digits 3 }
        puts $file $text
    }
}
close $file
set wire [ord::dbu_to_microns [odb::dbWire_getLength [[$block findNet eco2_read_bank] getWire]]]
puts [format "eco timing: eco2_read_bank has %.1f um of wire" $wire]
