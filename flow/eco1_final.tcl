# ECO 1 final layout and timing

source flow/settings.tcl
source flow/reset_tree.tcl
set ::clock_tree_built 1
load_checkpoint 2_route
set block [ord::get_db_block]

# Write the routed layout before extraction
file mkdir $build/route
write_def $build/route/$design.def
write_verilog $build/route/$design.v
write_db $build/route/$design.odb

# Make a scene for each mode and corner, as the release's final stage does
set scenes {slow {func slow} fast {func fast}}
set_mode func
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_${corner}_*] { get_name $library }]
    dict set scenes shift_$corner [list shift $corner]
}

# Time the extracted wires in every scene
read_corner_parasitics $scenes [extract_corners $build/route/$design]
foreach {mode file} $eco_modes {
    read_mode_constraints $mode $file
}
set figures [scene_figures $scenes]
report_reset_tree 3_final $scenes

# Compare with the release's final figures
set file [open $::env(ECO_START_METRICS)]
set release {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line ,] mode corner setup_wns setup_tns hold_wns hold_tns
    dict set release "$mode $corner" [list $setup_wns $setup_tns $hold_wns $hold_tns]
}
close $file
set file [open $build/3_final.metrics w]
puts $file "mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns,release_setup_wns_ns,release_hold_wns_ns"
set misses 0
dict for {scene row} $figures {
    lassign [dict get $scenes $scene] mode corner
    set values [lmap key {setup_wns setup_tns hold_wns hold_tns} { dict get $row $key }]
    lassign [dict get $release "$mode $corner"] release_setup - release_hold
    puts $file [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f" $mode $corner {*}$values $release_setup $release_hold]
    puts [format "timing %s %s: setup WNS %.3f ns (release %.3f), TNS %.3f ns, hold WNS %.3f ns (release %.3f), TNS %.3f ns" \
        $mode $corner [lindex $values 0] $release_setup [lindex $values 1] [lindex $values 2] $release_hold [lindex $values 3]]
    if {[dict get $row setup_wns] < 0 || [dict get $row hold_wns] < 0} { incr misses }
    foreach kind {slew cap fanout} {
        if {[dict get $row $kind] > 0} {
            puts "timing $mode $corner: [dict get $row $kind] $kind violations"
            incr misses
        }
    }
}
close $file

# Report the paths through the patch
set file [open $build/3_final.timing.rpt w]
foreach scene [dict keys $scenes] {
    foreach delay {max min} {
        with_output_to_variable paths { report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 }
        puts $file $paths
    }
}
foreach name {{u_peak.u_list.overflow$_DFFE_PP0P_} {u_pair.held_overflow$_DFF_P_} {u_pair.group_word[46]$_DFF_P_} {u_pair.group_word[47]$_DFF_P_}} {
    foreach scene [dict keys $scenes] {
        foreach delay {max min} {
            with_output_to_variable paths { report_checks -to [sta::find_pin $name/D] -path_delay $delay -scenes $scene -digits 3 }
            puts $file "Into $name/D, [join [dict get $scenes $scene]] $delay\n$paths"
        }
    }
}
close $file

# Report the tree on the extracted wires
set macro [find_macros $block]
report_clock_tree 3_final $macro [memory_clock_pins $macro] 0
if {$misses} { error "eco1 final: $misses scenes miss a limit, see $build/3_final.metrics" }
