# Post-route ECO

source flow/settings.tcl
source flow/reset_tree.tcl
set ::clock_tree_built 1
read_libraries
read_db $build/13_detailed_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set started [clock seconds]

# Make a scene for each mode and corner
# The functional mode takes the session's own corners as its scenes, and shift gets two more on the same libraries.
set scenes {slow {func slow} fast {func fast}}
set_mode func
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_${corner}_*] { get_name $library }]
    dict set scenes shift_$corner [list shift $corner]
}

# Extract the routed wires and read them before the constraints
# The port budgets pick their reference register from the clock arrivals, which then include the extracted wires.
read_corner_parasitics $scenes [extract_corners $build/14_eco]
foreach {mode file} $eco_modes {
    read_mode_constraints $mode $file
}
source $platform/setRC.tcl

# Time every scene
set before [scene_figures $scenes]
set misses {}
dict for {scene row} $before {
    puts [format "eco before %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, slew %d, cap %d, fanout %d" \
        [join [dict get $scenes $scene]] {*}[dict values $row]]
    if {[dict get $row setup_wns] < $eco_setup_margin} { dict set misses setup 1 }
    if {[dict get $row hold_wns] < 0} { dict set misses hold 1 }
    if {[dict get $row slew] + [dict get $row cap] + [dict get $row fanout] > 0} { dict set misses design 1 }
}

set changes [dict create added {} removed {} resized {} moved {} nets {}]
set markers 0
set antennas 0
if {[dict size $misses] == 0} {
    puts "eco: nothing to repair"
    set after $before
} else {
    puts "eco: repairing [join [dict keys $misses] {, }]"

    # Repair what misses in any scene
    # A repair starts only where some scene misses a limit or the setup margin, since the repairs also pad ends that
    # meet their margin. It then aims at the margins, so that the routed fix keeps some slack.
    set snapshot [layout_snapshot]
    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -start_incremental
    if {[dict exists $misses design]} {
        repair_design {*}$design_margins
    }
    if {[worst_scene_slack $scenes max] < $eco_setup_margin * 1e-9} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    # Hold is timed again after the other repairs, since their sizing and buffering can take hold slack.
    if {[worst_scene_slack $scenes min] < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # Legalize only the new and resized cells
    # The other cells are locked, so that their wires stay as routed.
    set edited [layout_changes $snapshot]
    set movable [concat [dict get $edited added] [dict get $edited resized] [dict get $edited moved]]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    connect_supplies

    # Route the changed nets again
    set changes [layout_changes $snapshot]
    foreach name [dict get $changes nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build/14_eco.drc.rpt -droute_time_limit $route_time_limit -verbose 1

    # Repair antennas on the new wires, then route the repairs
    check_antennas -report_file $build/14_eco.antenna.rpt
    if {[ant::antenna_violation_count] > 0} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        detailed_placement
        connect_supplies
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $build/14_eco.drc.rpt -droute_time_limit $route_time_limit -verbose 1
        check_antennas -report_file $build/14_eco.antenna.rpt
        set changes [layout_changes $snapshot]
    }
    set antennas [ant::antenna_violation_count]
    set markers [drc_marker_count $build/14_eco.drc.rpt]
    puts "eco route: [llength [dict get $changes nets]] nets routed again, $markers router markers, $antennas antenna violations"
    if {$markers > 0} {
        error "eco: $markers router markers left, see $build/14_eco.drc.rpt"
    }

    # Time the extracted result
    # The new extraction takes the place of the first one's files, so that these describe the saved layout.
    read_corner_parasitics $scenes [extract_corners $build/14_eco]
    set after [scene_figures $scenes]
}

# List what is left unrepaired
set left {}
dict for {scene row} $after {
    set label [join [dict get $scenes $scene]]
    puts [format "eco after %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, slew %d, cap %d, fanout %d" \
        $label {*}[dict values $row]]
    if {[dict get $row setup_wns] < 0} {
        lappend left [format "%s setup WNS %.3f ns, TNS %.3f ns" $label [dict get $row setup_wns] [dict get $row setup_tns]]
    }
    if {[dict get $row hold_wns] < 0} {
        lappend left [format "%s hold WNS %.3f ns, TNS %.3f ns" $label [dict get $row hold_wns] [dict get $row hold_tns]]
    }
    foreach kind {slew cap fanout} {
        if {[dict get $row $kind] > 0} { lappend left "$label [dict get $row $kind] $kind violations" }
    }
}
foreach line $left {
    puts "eco left: $line"
}

# Write the report
set file [open $build/14_eco.rpt w]
puts $file "Post-route ECO of 13_detailed_route, both modes at both corners, wires extracted on the platform's rules"
puts $file "with capacitance scaled by [join [lmap {corner scale} $capacitance_scale { list $corner $scale }] {, }]."
foreach {phase figures} [list before $before after $after] {
    puts $file "\nFigures $phase (ns and counts)\n"
    puts $file [format "%-6s %-6s %10s %10s %10s %10s %6s %6s %6s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap fanout]
    dict for {scene row} $figures {
        puts $file [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f %6d %6d %6d" {*}[dict get $scenes $scene] {*}[dict values $row]]
    }
}
puts $file "\nChanges\n"
foreach kind {added removed resized moved} {
    puts $file [format "%-24s %d" "cells $kind" [llength [dict get $changes $kind]]]
}
puts $file [format "%-24s %d" "nets routed again" [llength [dict get $changes nets]]]
puts $file [format "%-24s %d" "router markers" $markers]
puts $file [format "%-24s %d" "antenna violations" $antennas]
if {[dict size $misses] == 0} {
    puts $file "\nNothing missed a limit, so the layout is saved unchanged."
}
puts $file "\nLeft unrepaired\n"
puts $file [expr {[llength $left] ? [join $left \n] : "none"}]
puts $file "\nWorst paths after the ECO"
dict for {scene place} $scenes {
    foreach delay {max min} {
        with_output_to_variable paths { report_checks -path_delay $delay -scenes $scene -group_path_count 3 -format end -digits 3 }
        puts $file "\n[join $place] $delay\n$paths"
    }
}
close $file

# Write the metrics
set file [open $build/14_eco.metrics w]
puts $file "name,value"
foreach {phase figures} [list before $before after $after] {
    dict for {scene row} $figures {
        set label [join [dict get $scenes $scene] _]_$phase
        foreach key {setup_wns setup_tns hold_wns hold_tns} {
            puts $file [format "%s_%s_ns,%.4f" $label $key [dict get $row $key]]
        }
        foreach key {slew cap fanout} {
            puts $file [format "%s_%s,%d" $label $key [dict get $row $key]]
        }
    }
}
foreach kind {added removed resized moved} {
    puts $file "cells_$kind,[llength [dict get $changes $kind]]"
}
puts $file "nets_rerouted,[llength [dict get $changes nets]]"
puts $file "router_markers,$markers"
puts $file "antenna_violations,$antennas"
puts $file "unrepaired,[llength $left]"
puts $file "seconds,[expr {[clock seconds] - $started}]"
close $file

connect_supplies
check_reset_tree
save_checkpoint 14_eco
