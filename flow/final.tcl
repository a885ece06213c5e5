# Final layout and timing

source flow/settings.tcl
source flow/reset_tree.tcl
set ::clock_tree_built 1
load_checkpoint [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "15_fill"}]
set block [ord::get_db_block]

# Write the routed layout before extraction, which drops the router's patches
file mkdir $build/route
write_def $build/route/$design.def
write_verilog $build/route/$design.v
write_db $build/route/$design.odb

# Make a scene for each mode and corner, as the ECO stage does
set scenes {slow {func slow} fast {func fast}}
set_mode func
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_${corner}_*] { get_name $library }]
    dict set scenes shift_$corner [list shift $corner]
}

# Time the extracted wires in every scene
# The extraction follows sign-off's, and the timer sees it only once it is read back as SPEF.
read_corner_parasitics $scenes [extract_corners $build/route/$design]
foreach {mode file} $eco_modes {
    read_mode_constraints $mode $file
}
set figures [scene_figures $scenes]
report_reset_tree 16_final $scenes
set file [open $build/16_final.metrics w]
puts $file "mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
dict for {scene row} $figures {
    lassign [dict get $scenes $scene] mode corner
    set values [lmap key {setup_wns setup_tns hold_wns hold_tns} { dict get $row $key }]
    puts $file [format "%s,%s,%.4f,%.4f,%.4f,%.4f" $mode $corner {*}$values]
    puts [format "timing %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $mode $corner {*}$values]
}
close $file
set file [open $build/16_final.timing.rpt w]
foreach scene [dict keys $scenes] {
    foreach delay {max min} {
        with_output_to_variable paths { report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 3 }
        puts $file $paths
    }
}
close $file

# Report the tree on the extracted wires
set macro [find_macros $block]
report_clock_tree 16_final $macro [memory_clock_pins $macro] 0
