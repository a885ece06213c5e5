# Reset tree

# Set the cells and limits
# Each level takes the smallest cell that keeps the slew at all of its loads within reset_tree_slew (ns) on the
# placement estimate at the slow corner. At 0.3 ns placement repair warned that crosstalk could flip some tree nets,
# which it cannot mend on a dont_touch net, so the aim is tighter than slew alone asks. A leaf's pins spread over a box
# of at most reset_tree_leaf_span (um, half perimeter), so that sparse sinks get smaller groups.
set reset_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout 8
set reset_tree_slew 0.25
set reset_tree_leaf_span 150
set reset_tree_kinds {}

# Classify a cell
# The kind is buffer, inverter, constant (a tie cell) or other, kept by master.
proc reset_tree_kind {inst} {
    global reset_tree_kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $reset_tree_kinds $name]} { return [dict get $reset_tree_kinds $name] }
    set kind other
    set inputs [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? $mterm : [continue]}
    }]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        set kind other
    } elseif {[llength $inputs] == 0 && [reset_tree_output $inst] ne ""} {
        set kind constant
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind inverter
    }
    dict set reset_tree_kinds $name $kind
    return $kind
}

# Find signal pins and loads
proc reset_tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc reset_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc reset_tree_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Trace back through buffers
proc reset_tree_source {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [reset_tree_kind [$driver getInst]] ne "buffer"} { return $net }
        set input [reset_tree_input [$driver getInst]]
        if {$input eq "" || [$input getNet] eq "NULL"} { error "reset tree: buffer [[$driver getInst] getName] has no input net" }
        set net [$input getNet]
    }
}

# Find the reset root
# Every RESET_B pin is traced back through buffers. A pin that ends on a tie cell is held inactive and is left out.
# Every other pin must end on one net, the output of the synchronizer's scan bypass mux.
proc reset_tree_root {block} {
    set roots {}
    set tied 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "reset tree: [iterm_name $iterm] is not connected" }
        set source [reset_tree_source $net]
        set driver [$source getFirstOutput]
        if {$driver ne "NULL" && [reset_tree_kind [$driver getInst]] eq "constant"} {
            incr tied
            continue
        }
        dict incr roots [$source getName]
    }
    if {[dict size $roots] != 1} {
        error "reset tree: the RESET_B pins trace back to [dict size $roots] nets ([lrange [dict keys $roots] 0 9]), not to one"
    }
    lassign [dict keys $roots] name
    list [$block findNet $name] [dict get $roots $name] $tied
}

# Name and place the root's driver
proc reset_tree_driver_name {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [iterm_name $driver] }
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports] == 1} { return [lindex $ports 0] }
    error "reset tree: net [$net getName] has no driver"
}

proc reset_tree_driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [iterm_place $driver] }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the cone through buffers
proc reset_tree_cone {net} {
    set buffers {}
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [reset_tree_loads $net] {
            set inst [$iterm getInst]
            if {[reset_tree_kind $inst] ne "buffer"} {
                lappend loads $iterm
                continue
            }
            lappend buffers $inst
            set output [reset_tree_output $inst]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    list $buffers $loads
}

# Split nodes into groups
# Nodes are {item x y}. Each cut halves the longer side of the box, and the first part gets its share of the groups in
# proportion, so every group holds at most FANOUT and about the same count. A group whose box has a half perimeter over
# SPAN is cut again, however few it holds.
proc reset_tree_clusters {nodes fanout {span 0}} {
    set count [llength $nodes]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$groups <= 1 && ($span == 0 || $count == 1 || $width + $height <= $span)} { return [list $nodes] }
    set groups [expr {max($groups, 2)}]
    set nodes [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
    set split [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
    concat [reset_tree_clusters [lrange $nodes 0 $split-1] $fanout $span] \
        [reset_tree_clusters [lrange $nodes $split end] $fanout $span]
}

# Move a point off the macros
proc reset_tree_spot {block x y} {
    global macro_halo
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set ways {}
        if {$left > [$core xMin]} { lappend ways [list [expr {$x - $left}] $left $y] }
        if {$right < [$core xMax]} { lappend ways [list [expr {$right - $x}] $right $y] }
        if {$bottom > [$core yMin]} { lappend ways [list [expr {$y - $bottom}] $x $bottom] }
        if {$top < [$core yMax]} { lappend ways [list [expr {$top - $y}] $x $top] }
        lassign [lindex [lsort -integer -index 0 $ways] 0] - x y
    }
    list $x $y
}

# Measure the worst load slew
proc reset_tree_worst_slew {nets} {
    set worst 0.0
    foreach net $nets {
        foreach iterm [reset_tree_loads $net] {
            set slew [get_property [sta::find_pin [iterm_name $iterm]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Build the reset tree
proc build_reset_tree {} {
    global reset_tree_cells reset_tree_fanout reset_tree_slew reset_tree_leaf_span
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [reset_tree_root $block] root traced tied
    lassign [reset_tree_cone $root] buffers sinks
    puts "reset tree: root [reset_tree_driver_name $root] (net [$root getName]), [llength $sinks] sinks, $tied RESET_B pins tied off"

    # Take out the buffers under the root
    # Whatever synthesis or an earlier repair put there goes, the tree of an earlier run included. Its dont_touch marks
    # are lifted first, since the database refuses to connect or disconnect a pin of a dont_touch net.
    $root setDoNotTouch 0
    set old_nets [lmap inst $buffers { [reset_tree_output $inst] getNet }]
    foreach inst $buffers { $inst setDoNotTouch 0 }
    foreach net $old_nets { $net setDoNotTouch 0 }
    foreach iterm $sinks {
        if {[$iterm getNet] eq $root} continue
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $buffers { odb::dbInst_destroy $inst }
    foreach net $old_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts "reset tree: [llength $buffers] buffers taken out"

    # Plan the levels from the leaves up
    # Each buffer stands at the load nearest the centre of what it drives, so that it lies among placed logic and
    # never in a gap between the bit-slice bands, which the spare islands do not reach. One more buffer beside the root's driver feeds the top group,
    # so that the mux cell drives a short wire only and the long wire to the top has a strong driver of its own.
    set nodes [lmap iterm $sinks { list $iterm {*}[iterm_place $iterm] }]
    set plan {}
    set span [ord::microns_to_dbu $reset_tree_leaf_span]
    while 1 {
        set groups [reset_tree_clusters $nodes $reset_tree_fanout $span]
        set span 0
        set places {}
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / double([llength $group]))}]
            set nearest ""
            foreach node $group {
                set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}[lrange $node 1 2]] }
            }
            lappend places [reset_tree_spot $block {*}[lrange $nearest 1 2]]
        }
        lappend plan [list $groups $places]
        set index -1
        set nodes [lmap place $places { list [incr index] {*}$place }]
        if {[llength $groups] == 1} break
    }
    lappend plan [list [list $nodes] [list [reset_tree_spot $block {*}[reset_tree_driver_place $root]]]]
    set depth [llength $plan]

    # Make the buffers and nets
    # Levels are numbered from the top. A group above the leaves names its members by their index in the level below.
    set master [$db findMaster [lindex $reset_tree_cells 0]]
    set level_insts {}
    set level_nets {}
    set below {}
    set level $depth
    foreach step $plan {
        lassign $step groups places
        set made {}
        foreach group $groups place $places {
            set index [llength $made]
            set inst [odb::dbInst_create $block $master "reset_tree_buffer_${level}_$index"]
            set net [odb::dbNet_create $block "reset_tree_${level}_$index"]
            [reset_tree_output $inst] connect $net
            foreach node $group {
                set iterm [expr {$level == $depth ? [lindex $node 0] : [reset_tree_input [lindex $below [lindex $node 0]]]}]
                $iterm disconnect
                $iterm connect $net
            }
            lassign $place x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend made $inst
            dict lappend level_nets $level $net
        }
        dict set level_insts $level $made
        set below $made
        incr level -1
    }
    [reset_tree_input [lindex $below 0]] connect $root

    # Legalize before sizing
    detailed_placement

    # Size each level from the leaves up
    set sizes {}
    for {set level $depth} {$level >= 1} {incr level -1} {
        foreach name $reset_tree_cells {
            set master [$db findMaster $name]
            foreach inst [dict get $level_insts $level] { $inst swapMaster $master }
            estimate_parasitics -placement
            set slew [reset_tree_worst_slew [dict get $level_nets $level]]
            if {$slew <= $reset_tree_slew} break
        }
        if {$slew > $reset_tree_slew} {
            puts [format "reset tree: level %d takes %s, which leaves %.3f ns of slew against the %.2f ns aimed at" $level $name $slew $reset_tree_slew]
        }
        dict set sizes $level $name
    }

    # Legalize the sized buffers
    detailed_placement
    estimate_parasitics -placement

    # Keep the root net and the tree from repair
    set names [concat [list [$root getName]] [concat {*}[lmap net [concat {*}[dict values $level_nets]] { $net getName }]]]
    set_dont_touch [get_nets $names]
    set_dont_touch [get_cells reset_tree_buffer_*]
    foreach net [concat $root {*}[dict values $level_nets]] {
        if {![$net isDoNotTouch]} { error "reset tree: net [$net getName] did not take dont_touch" }
    }
    foreach inst [concat {*}[dict values $level_insts]] {
        if {![$inst isDoNotTouch]} { error "reset tree: buffer [$inst getName] did not take dont_touch" }
    }

    # Record the shape in the database
    # The walk of a later stage compares the tree with these, so that a level lost whole is found too.
    set shape [list reset_tree_levels $depth reset_tree_buffers [llength [concat {*}[dict values $level_insts]]]]
    foreach {name value} $shape {
        set property [odb::dbIntProperty_find $block $name]
        if {$property eq "NULL"} {
            odb::dbIntProperty_create $block $name $value
        } else {
            $property setValue $value
        }
    }

    # Print the tree
    puts [format "reset tree: root net slew %.3f ns" [reset_tree_worst_slew [list $root]]]
    for {set level 1} {$level <= $depth} {incr level} {
        puts [format "reset tree: level %d, %d x %s, worst slew at its loads %.3f ns" $level \
            [llength [dict get $level_insts $level]] [dict get $sizes $level] [reset_tree_worst_slew [dict get $level_nets $level]]]
    }
}

# Walk the tree
# Every load is followed through buffers and inverters. These are faults: a sink reached through a cell that is not a
# tree buffer, sinks at more than one depth, a tree buffer off the tree, a level or buffer count other than the one
# built, a net over the fanout limit and a tree net or buffer without dont_touch.
proc reset_tree_walk {block} {
    global reset_tree_fanout
    lassign [reset_tree_root $block] root traced tied
    set faults {}
    set levels {}
    set sinks {}
    set sink_levels {}
    set foreign {}
    set foreign_sinks 0
    set passive 0
    set resets 0
    if {![$root isDoNotTouch]} { lappend faults "root net [$root getName] is not dont_touch" }
    set queue [list [list $root 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level outside
        set loads [reset_tree_loads $net]
        if {[llength $loads] > $reset_tree_fanout} {
            lappend faults "net [$net getName] drives [llength $loads] pins, over the limit of $reset_tree_fanout"
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set kind [reset_tree_kind $inst]
            if {$kind in {buffer inverter}} {
                set ours [expr {$kind eq "buffer" && [string match reset_tree_buffer_* [$inst getName]]}]
                set output [reset_tree_output $inst]
                set next [$output getNet]
                if {$ours} {
                    dict lappend levels [expr {$level + 1}] $inst
                    if {![$inst isDoNotTouch]} { lappend faults "buffer [$inst getName] is not dont_touch" }
                    if {$next ne "NULL" && ![$next isDoNotTouch]} { lappend faults "net [$next getName] is not dont_touch" }
                } else {
                    dict set foreign [$inst getName] [[$inst getMaster] getName]
                }
                if {$next ne "NULL"} { lappend queue [list $next [expr {$level + 1}] [expr {$outside || !$ours}]] }
            } elseif {[reset_tree_output $inst] eq ""} {
                incr passive
            } else {
                lappend sinks $iterm
                dict incr sink_levels $level
                if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
                if {$outside} { incr foreign_sinks }
            }
        }
    }
    if {$foreign_sinks} {
        set names [lrange [lmap {name master} $foreign { format "%s (%s)" $name $master }] 0 4]
        lappend faults "$foreign_sinks sinks are reached through [dict size $foreign] cells that are not tree buffers, such as [join $names {, }]"
    }
    if {[dict size $sink_levels] > 1} {
        lappend faults "sinks hang at more than one depth ([join [lmap {level count} $sink_levels { format "%d: %d" $level $count }] {, }])"
    }
    set named [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] reset_tree_buffer_*]]
    set walked [llength [concat {*}[dict values $levels]]]
    if {$named != $walked} { lappend faults "[expr {$named - $walked}] tree buffers are off the tree" }
    foreach {name count} [list reset_tree_levels [dict size $levels] reset_tree_buffers $walked] {
        set property [odb::dbIntProperty_find $block $name]
        if {$property eq "NULL"} {
            lappend faults "the database holds no $name, so the tree was not built by build_reset_tree"
        } elseif {[$property getValue] != $count} {
            lappend faults "the walk finds $count for $name, where the tree was built with [$property getValue]"
        }
    }
    if {$resets != $traced} {
        lappend faults "$traced RESET_B pins trace back to the root, but the walk reaches $resets"
    }
    dict create root $root tied $tied sinks $sinks sink_levels $sink_levels levels $levels passive $passive faults $faults
}

# Check the tree
proc check_reset_tree {} {
    set walk [reset_tree_walk [ord::get_db_block]]
    set faults [dict get $walk faults]
    foreach fault $faults { puts "reset tree: $fault" }
    if {[llength $faults]} { error "reset tree: [llength $faults] faults" }
    set levels [dict get $walk levels]
    set counts [lmap level [lsort -integer [dict keys $levels]] { llength [dict get $levels $level] }]
    puts "reset tree: [llength $counts] levels of [join $counts {, }] buffers drive [llength [dict get $walk sinks]] sinks, all kept dont_touch"
    return $walk
}

# Parse endpoint lines
# Each line of report_checks -format end gives a pin's required time, arrival and slack.
proc reset_tree_ends {text} {
    set ends {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> pin required arrival slack]} continue
        if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 2] <= $slack} continue
        dict set ends $pin [list $required $arrival $slack]
    }
    return $ends
}

# Time one scene
proc reset_tree_scene_timing {root sinks scene} {
    set pins [lmap iterm $sinks { sta::find_pin [iterm_name $iterm] }]
    set names [lmap pin $pins { get_full_name $pin }]
    set figures {}
    foreach {check delay} {recovery max removal min} {
        with_output_to_variable text {
            report_checks -to $pins -path_delay $delay -scenes $scene -group_path_count 100000 -format end -digits 4 -no_line_splits
        }
        set ends [reset_tree_ends $text]
        set missing [lmap name $names { expr {[dict exists $ends $name] ? [continue] : $name} }]
        if {[llength $missing]} {
            error "reset tree: [llength $missing] sinks have no $check check in scene $scene, such as [lindex $missing 0]"
        }
        dict set figures $check [tcl::mathfunc::min {*}[lmap {name end} $ends { lindex $end 2 }]]
        dict set figures ${check}_ends $ends
    }
    set driver [reset_tree_driver_name $root]
    with_output_to_variable text { report_arrival -scene $scene -digits 6 [sta::find_pin $driver] }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "reset tree: no rising arrival at $driver in scene $scene"
    }
    set delays [lmap {name end} [dict get $figures recovery_ends] { expr {[lindex $end 1] - $late} }]
    dict set figures insertion_min [tcl::mathfunc::min {*}$delays]
    dict set figures insertion_max [tcl::mathfunc::max {*}$delays]
    return $figures
}

# Report the tree
# SCENES maps each scene to its mode and corner, as in the ECO stage, and must hold func and shift at the slow and
# fast corners. The insertion is the late rising arrival at each sink less that at the root's driver.
proc report_reset_tree {stage scenes} {
    global build
    foreach mode {func shift} {
        foreach corner {slow fast} {
            if {[list $mode $corner] ni [dict values $scenes]} { error "reset tree: no scene times $mode at the $corner corner" }
        }
    }
    set block [ord::get_db_block]
    set walk [reset_tree_walk $block]
    set root [dict get $walk root]
    set sinks [dict get $walk sinks]
    set levels [dict get $walk levels]
    set faults [dict get $walk faults]
    set lines {}
    lappend lines "Reset tree of $stage from [reset_tree_driver_name $root] (net [$root getName])"
    lappend lines [format "%d sinks, %d RESET_B pins tied off, %d other loads without an output" \
        [llength $sinks] [dict get $walk tied] [dict get $walk passive]]
    lappend lines "sinks by the level that drives them: [join [lmap {level count} [dict get $walk sink_levels] { format "%d: %d" $level $count }] {, }]"

    # Tabulate the levels
    lappend lines "" [format "%-6s %8s %-32s %10s %10s" level buffers cells fanout "slew (ns)"]
    foreach level [lsort -integer [dict keys $levels]] {
        set insts [dict get $levels $level]
        set cells {}
        foreach inst $insts { dict incr cells [[$inst getMaster] getName] }
        set nets [lmap inst $insts { [reset_tree_output $inst] getNet }]
        set fanouts [lmap net $nets { llength [reset_tree_loads $net] }]
        lappend lines [format "%-6d %8d %-32s %10s %10.3f" $level [llength $insts] \
            [join [lmap {cell count} $cells { format "%d x %s" $count $cell }] {, }] \
            "[tcl::mathfunc::min {*}$fanouts]-[tcl::mathfunc::max {*}$fanouts]" [reset_tree_worst_slew $nets]]
    }

    # Stop on a fault
    if {[llength $faults]} {
        lappend lines "" "Faults" "" {*}$faults
        set file [open $build/$stage.reset.rpt w]
        puts $file [join $lines \n]
        close $file
        foreach fault $faults { puts "reset tree: $fault" }
        error "reset tree: [llength $faults] faults, see $build/$stage.reset.rpt"
    }

    # Time every scene
    lappend lines "" [format "%-12s %-6s %-6s %12s %12s %10s %12s %12s" scene mode corner \
        "insert min" "insert max" spread recovery removal]
    set summary {}
    dict for {scene place} $scenes {
        set figures [reset_tree_scene_timing $root $sinks $scene]
        set spread [expr {[dict get $figures insertion_max] - [dict get $figures insertion_min]}]
        lappend lines [format "%-12s %-6s %-6s %12.3f %12.3f %10.3f %12.3f %12.3f" $scene {*}$place \
            [dict get $figures insertion_min] [dict get $figures insertion_max] $spread \
            [dict get $figures recovery] [dict get $figures removal]]
        dict set summary $scene [list $place [dict get $figures insertion_min] [dict get $figures insertion_max] $spread \
            [dict get $figures recovery] [dict get $figures removal]]
    }
    lappend lines "" "Times in ns. Recovery and removal are the worst slack over the sinks, and the slew of a level is" \
        "the worst at its loads over every scene."

    # Add the worst paths
    set pins [lmap iterm $sinks { sta::find_pin [iterm_name $iterm] }]
    dict for {scene place} $scenes {
        foreach delay {max min} {
            with_output_to_variable paths { report_checks -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -digits 3 }
            lappend lines "" "Worst [expr {$delay eq "max" ? "recovery" : "removal"}] path, [join $place]" $paths
        }
    }
    set file [open $build/$stage.reset.rpt w]
    puts $file [join $lines \n]
    close $file

    # Print the summary
    set counts [lmap level [lsort -integer [dict keys $levels]] { llength [dict get $levels $level] }]
    puts "reset tree: [llength $counts] levels of [join $counts {, }] buffers, [llength $sinks] sinks"
    dict for {scene row} $summary {
        lassign $row place low high spread recovery removal
        puts [format "reset tree %s: insertion %.3f to %.3f ns (spread %.3f), recovery slack %.3f ns, removal slack %.3f ns" \
            [join $place] $low $high $spread $recovery $removal]
    }
    puts "reset tree: report in $build/$stage.reset.rpt"
    return $summary
}
