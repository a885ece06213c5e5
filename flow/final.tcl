# Final layout and timing

source flow/settings.tcl
set ::clock_tree_built 1
load_checkpoint 15_fill
set block [ord::get_db_block]

# Write the routed layout before extraction, which drops the router's patches
file mkdir $build/route
write_def $build/route/$design.def
write_verilog $build/route/$design.v
write_db $build/route/$design.odb

# Time the extracted wires at both corners
# The extraction follows sign-off's, and the timer sees it only once it is read back as SPEF.
read_corner_parasitics {slow {func slow} fast {func fast}} [extract_corners $build/route/$design]
set file [open $build/16_final.metrics w]
puts $file "corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
foreach corner {slow fast} {
    lassign [corner_timing $corner] setup_wns setup_tns hold_wns hold_tns
    puts $file [format "%s,%.3f,%.3f,%.3f,%.3f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
close $file
set file [open $build/16_final.timing.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        with_output_to_variable paths { report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 }
        puts $file $paths
    }
}
close $file

# Report the tree on the extracted wires
set macro [find_macros $block]
report_clock_tree 16_final $macro [memory_clock_pins $macro] 0
