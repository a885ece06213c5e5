# ECO 1 patch

source flow/settings.tcl
source flow/reset_tree.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set snapshot [layout_snapshot]

# Existing nets the patch reads
# Each was matched to its function in the release netlist by scripts/eco_nets.py and is checked again by that script
# before this stage runs. The patched synthesis holds the peak test only ANDed with room, so its parts are read here
# rather than copied.
set existing {
    peak_test_a     _01790_
    peak_test_b     _01794_
    peak_test_c     _01771_
    list_clear_n    _01499_
    count_low_zero  _00673_
    count_2         u_peak.u_list.count[2]
    count_clock     _00319_
    have_forward    _03823_
    next_found_n    net5707
    word_46_target  _04404_
    word_47_target  _04405_
}
dict for {role name} $existing {
    if {[$block findNet $name] eq "NULL"} { error "eco1: existing net $name ($role) is not in the start database" }
}

# New cells and their pins
# Each pin names an existing net by its role, a new net, or the output net of another new cell. The flops carry the
# register names of the patched synthesis, so that the proofs pair them. Nets never take a cell's name, since the
# netlist would then declare one name twice.
set new_cells {
    eco1_peak_test          sg13g2_nand3_1   {A peak_test_a B peak_test_b C peak_test_c Y eco1_peak_test_n}
    eco1_overflow_set       sg13g2_a21o_1    {A1 count_2 A2 count_low_zero B1 u_peak.u_list.overflow X eco1_overflow_term}
    eco1_overflow_next      sg13g2_and2_1    {A list_clear_n B eco1_overflow_term X eco1_overflow_d}
    {u_peak.u_list.overflow$_DFFE_PP0P_} sg13g2_sdfrbpq_1 {D eco1_overflow_d CLK count_clock Q u_peak.u_list.overflow}
    {u_pair.held_overflow$_DFF_P_} sg13g2_sdfrbpq_1 {D u_peak.u_list.overflow Q u_pair.held_overflow}
    eco1_forward_overflow   sg13g2_and2_1    {A have_forward B u_pair.held_overflow X eco1_forward_flag}
    eco1_word_46            sg13g2_a21o_1    {A1 next_found_n A2 u_peak.u_list.overflow B1 word_46_target X eco1_word_46_d}
    eco1_word_47            sg13g2_a21o_1    {A1 next_found_n A2 eco1_forward_flag B1 word_47_target X eco1_word_47_d}
}

# Existing pins moved to new nets
# The count gate's enable widens from clear | insert & room to clear | insert: its OR-AND cell takes the peak test
# without room on the pin that held the test with room. The status word's bits 47 and 46 take the new terms.
set rewired {
    _33310_                          A1 eco1_peak_test_n
    {u_pair.group_word[46]$_DFF_P_}  D  eco1_word_46_d
    {u_pair.group_word[47]$_DFF_P_}  D  eco1_word_47_d
}

# Find or make a net
proc eco_net {name} {
    global block existing
    if {[dict exists $existing $name]} { set name [dict get $existing $name] }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Connect a pin, lifting a dont_touch mark on the net for the edit
proc eco_connect {iterm net} {
    set kept [$net isDoNotTouch]
    if {$kept} { $net setDoNotTouch 0 }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        if {$old_kept} { $old setDoNotTouch 0 }
        $iterm disconnect
        if {$old_kept} { $old setDoNotTouch 1 }
    }
    $iterm connect $net
    if {$kept} { $net setDoNotTouch 1 }
}

# Make the cells
set added {}
foreach {name master pins} $new_cells {
    if {[$block findInst $name] ne "NULL"} { error "eco1: $name is already in the start database" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: could not make $name ($master)" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        eco_connect $iterm [eco_net $net]
    }
    lappend added $inst
}
foreach {name pin net} $rewired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco1: $name is not in the start database" }
    set before [[$inst findITerm $pin] getNet]
    eco_connect [$inst findITerm $pin] [eco_net $net]
    puts "eco1: $name/$pin moved from [$before getName] to $net"
}
set flops [lmap {name master pins} $new_cells { expr {[string match sg13g2_sdf* $master] ? [$block findInst $name] : [continue]} }]
puts "eco1: [llength $added] cells made, [llength $flops] of them flops"

# Measure between points
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the placed cells on a new cell's nets
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [iterm_place $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { error "eco1: [$inst getName] has no placed neighbour" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Join the tree net with room nearest to the pins, or add one cell for them
# A leaf that drives fewer than eight pins and lies within reach of a pin takes it. The pins left go behind one new
# cell beside them: a buffer fed from the nearest tree net with room, or a tie cell where there is nothing to feed.
set fanout_limit 8
set join_reach [ord::microns_to_dbu 150.0]

proc nearest_with_room {place nets {extra 0}} {
    global fanout_limit
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [$net getITerms]] - 1 + $extra >= $fanout_limit} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gap [distance $place [iterm_place $driver]]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    list $best $best_distance
}

proc tree_join {iterms leaves feeds master name} {
    global block db join_reach
    set left {}
    foreach iterm $iterms {
        lassign [nearest_with_room [inst_centre [$iterm getInst]] $leaves] leaf gap
        if {$leaf eq "" || $gap > $join_reach} {
            lappend left $iterm
            continue
        }
        eco_connect $iterm $leaf
        puts [format "eco1: %s joins %s (now %d pins) at %.1f um" [iterm_name $iterm] [$leaf getName] \
            [expr {[llength [$leaf getITerms]] - 1}] [ord::dbu_to_microns $gap]]
    }
    if {![llength $left]} { return "" }
    set xs [lmap iterm $left { lindex [inst_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $left { lindex [inst_centre [$iterm getInst]] 1 }]
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set feed ""
    foreach mterm [[$cell getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$cell findITerm [$mterm getName]] connect $output
            continue
        }
        lassign [nearest_with_room $place $feeds] feed gap
        if {$feed eq ""} { error "eco1: no tree net with room feeds $name" }
        eco_connect [$cell findITerm [$mterm getName]] $feed
    }
    foreach iterm $left {
        eco_connect $iterm $output
    }
    set names [join [lmap iterm $left { iterm_name $iterm }] {, }]
    if {$feed eq ""} {
        puts "eco1: $names on new $master $name"
    } else {
        puts [format "eco1: %s behind new %s %s, fed from %s at %.1f um" $names $master $name [$feed getName] \
            [ord::dbu_to_microns $gap]]
    }
    return $cell
}

# Collect the runs of fill cells in each row
# A run is a stretch of abutting fill cells. A new cell takes the stretch of a run nearest to its target, the fill
# cells under it are removed, and the ends of any that it cut are filled again with smaller fill cells.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box yMax]]
}
set fill {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set fill_widths {}
foreach master $fill_cells {
    dict set fill_widths $master [[$db findMaster $master] getWidth]
}
set refill_count 0

proc fill_runs {y} {
    global fill
    set runs {}
    set start ""
    set end ""
    set members {}
    foreach piece [lsort -integer -index 0 [dict get $fill $y]] {
        lassign $piece x0 x1 inst
        if {$start ne "" && $x0 == $end} {
            set end $x1
            lappend members $piece
            continue
        }
        if {$start ne ""} { lappend runs [list $start $end $members] }
        set start $x0
        set end $x1
        set members [list $piece]
    }
    if {$start ne ""} { lappend runs [list $start $end $members] }
    return $runs
}

# Fill a gap with the widest fill cells first
proc refill {y x0 x1} {
    global block db fill fill_widths refill_count rows
    set orient [lindex [dict get $rows $y] 0]
    while {$x0 < $x1} {
        set placed 0
        dict for {master width} $fill_widths {
            if {$x0 + $width > $x1} continue
            set inst [odb::dbInst_create $block [$db findMaster $master] eco1_fill_[incr refill_count]]
            $inst setOrient $orient
            $inst setLocation $x0 $y
            $inst setPlacementStatus PLACED
            dict lappend fill $y [list $x0 [expr {$x0 + $width}] $inst]
            set x0 [expr {$x0 + $width}]
            set placed 1
            break
        }
        if {!$placed} { error "eco1: a gap of [expr {$x1 - $x0}] dbu at y $y takes no fill cell" }
    }
}

# Put a new cell into the nearest run that takes it
proc place_in_fill {inst target} {
    global fill rows
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {y row} $rows {
        if {![dict exists $fill $y]} continue
        lassign $row orient site x_origin y_top
        set dy [expr {abs(($y + $y_top) / 2 - $ty)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach run [fill_runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$x_origin + (($x - $x_origin) / $site) * $site}]
            if {$x < $x0} { set x [expr {$x + $site}] }
            if {$x + $width > $x1} continue
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x $orient] }
        }
    }
    if {$best eq ""} { error "eco1: no run of fill cells takes [$inst getName]" }
    lassign $best cost y x orient
    set x_end [expr {$x + $width}]
    set kept {}
    set removed {}
    foreach piece [dict get $fill $y] {
        lassign $piece x0 x1 filler
        if {$x1 <= $x || $x0 >= $x_end} {
            lappend kept $piece
            continue
        }
        lappend removed [list $x0 $x1]
        odb::dbInst_destroy $filler
    }
    dict set fill $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach span $removed {
        lassign $span x0 x1
        if {$x0 < $x} { refill $y $x0 $x }
        if {$x1 > $x_end} { refill $y $x_end $x1 }
    }
    puts [format "eco1: %s placed at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
}

# Place the patch
# A cell is placed once some of its nets reach placed cells, at the centre of those, so the chain of new cells grows
# out from the existing logic.
proc placed_neighbours {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} { incr count }
        }
    }
    return $count
}

set waiting $added
while {[llength $waiting]} {
    set ranked [lsort -integer -decreasing -index 1 [lmap inst $waiting { list $inst [placed_neighbours $inst] }]]
    lassign [lindex $ranked 0] inst count
    if {$count == 0} { error "eco1: [lmap inst $waiting { $inst getName }] reach no placed cell" }
    place_in_fill $inst [pin_centre $inst]
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
}

# Nets of each tree
proc nets_named {pattern} {
    global block
    lmap net [$block getNets] { expr {[string match $pattern [$net getName]] ? $net : [continue]} }
}

proc clock_tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}

proc clock_leaves {nets} {
    lmap net $nets {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} { incr sinks }
        }
        expr {$sinks ? $net : [continue]}
    }
}

# Join the new flops to scan enable, reset and clock
set overflow [$block findInst {u_peak.u_list.overflow$_DFFE_PP0P_}]
set held [$block findInst {u_pair.held_overflow$_DFF_P_}]
set tree_buffers {}

set scan_nets [nets_named scan_enable_*]
set scan_leaves [nets_named scan_enable_0_*]
lappend tree_buffers [tree_join [lmap inst $flops { $inst findITerm SCE }] $scan_leaves $scan_nets sg13g2_buf_4 \
    eco1_scan_enable]

set reset_leaves [lmap net [nets_named reset_tree_5_*] { expr {[$net getFirstOutput] ne "NULL" ? $net : [continue]} }]
set reset_feeds [nets_named reset_tree_4_*]
set reset_master [[[[lindex $reset_leaves 0] getFirstOutput] getInst] getMaster]
lappend tree_buffers [tree_join [list [$overflow findITerm RESET_B]] $reset_leaves $reset_feeds [$reset_master getName] \
    reset_tree_buffer_5_eco1]

set held_gate [$block findInst u_pair.u_held_gate.u_cell]
set held_nets [clock_tree_nets [[$held_gate findITerm GCLK] getNet]]
lappend tree_buffers [tree_join [list [$held findITerm CLK]] [clock_leaves $held_nets] $held_nets sg13g2_buf_4 eco1_held_clock]

# Tie the held flag's reset off, as synthesis did
set ties [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? [[$inst findITerm L_HI] getNet] : [continue]}
}]
set ties [lmap net $ties { expr {$net ne "NULL" ? $net : [continue]} }]
lappend tree_buffers [tree_join [list [$held findITerm RESET_B]] $ties {} sg13g2_tiehi eco1_tie_high]

# Place the new tree cells and keep the trees' marks
set tree_buffers [lmap inst $tree_buffers { expr {$inst ne "" ? $inst : [continue]} }]
# Each new tree cell goes beside the flop it drives, so that the long wire, if any, is on its input.
foreach inst $tree_buffers {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] ne $inst ? $iterm : [continue]} }]
    set xs [lmap iterm $loads { lindex [iterm_place $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [iterm_place $iterm] 1 }]
    place_in_fill $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend added $inst
    if {[string match reset_tree_buffer_* [$inst getName]] || [string match eco1_scan_enable* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
foreach inst $tree_buffers {
    if {![string match reset_tree_buffer_* [$inst getName]]} continue
    set property [odb::dbIntProperty_find $block reset_tree_buffers]
    $property setValue [expr {[$property getValue] + 1}]
}

# Follow a scan link to the next scan data pin or scan output
# The walk passes buffers and delay cells, which hold repair may have put on the shift path, and pairs of inverters,
# which placement repair made of some flops' outputs.
proc scan_next {net} {
    set start $net
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {!$inverted && [string match scan_out* [$bterm getName]]} { lappend found [list bterm $bterm $net] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {!$inverted} { lappend found [list iterm $iterm $net] }
                continue
            }
            set flip [string match sg13g2_inv_* $master]
            if {!$flip && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
            set next [[lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0] getNet]
            if {$next ne "NULL"} { lappend queue [list $next [expr {$inverted ^ $flip}]] }
        }
    }
    if {[llength $found] != 1} { error "eco1: scan link from [$start getName] reaches [llength $found] scan inputs" }
    lindex $found 0
}

# Trace the chains from their inputs
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set link [scan_next [[$block findBTerm "scan_in\[$k\]"] getNet]]
    set order {}
    while {[lindex $link 0] eq "iterm"} {
        set inst [[lindex $link 1] getInst]
        lappend order $inst
        set link [scan_next [[$inst findITerm Q] getNet]]
        if {[llength $order] > 5000} { error "eco1: chain $k does not end" }
    }
    if {[[lindex $link 1] getName] ne "scan_out\[$k\]"} { error "eco1: chain $k ends on [[lindex $link 1] getName]" }
    lappend chains $order
}
set lengths [lmap order $chains { llength $order }]
puts "eco1: chains before the patch hold [join $lengths {, }] flops"

# Stitch each new flop into its own shorter chain, after the nearest flop
# Each takes a chain of the shorter length that no new flop has taken yet, so the lengths still differ by one at most.
set shorter [tcl::mathfunc::min {*}$lengths]
set used {}
foreach inst $flops {
    set place [inst_centre $inst]
    set best ""
    for {set k 0} {$k < $scan_chains} {incr k} {
        if {[lindex $lengths $k] != $shorter || $k in $used} continue
        foreach flop [lindex $chains $k] {
            set gap [distance $place [inst_centre $flop]]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $k $flop] }
        }
    }
    if {$best eq ""} { error "eco1: no chain of $shorter flops is left for [$inst getName]" }
    lassign $best gap k previous
    lassign [scan_next [[$previous findITerm Q] getNet]] kind next link_net
    eco_connect [$inst findITerm SCD] $link_net
    set output [[$inst findITerm Q] getNet]
    if {$kind eq "iterm"} {
        eco_connect $next $output
        set after [[$next getInst] getName]
    } else {
        $next disconnect
        $next connect $output
        set after [$next getName]
    }
    lappend used $k
    lset lengths $k [expr {[lindex $lengths $k] + 1}]
    puts [format "eco1: %s joins chain %d after %s (%.1f um) and before %s" [$inst getName] $k [$previous getName] \
        [ord::dbu_to_microns $gap] $after]
}
puts "eco1: chains after the patch hold [join $lengths {, }] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "eco1: chains are not balanced ($lengths)" }

# Legalize with every unchanged cell locked
# Only the new cells may move. A start cell that moved fails the stage.
set new_names [lmap inst $added { $inst getName }]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# Repair only the new and changed nets
# Every other net and cell is marked dont_touch for the repair and released after it, so the release's own trees keep
# their marks.
set changes [layout_changes $snapshot]
if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]]} {
    error "eco1: start cells moved or resized: [concat [dict get $changes moved] [dict get $changes resized]]"
}
set open_nets [dict get $changes nets]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [$net getName] in $open_nets} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [$inst getName] in $new_names} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
estimate_parasitics -placement
source $platform/setRC.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design {*}$design_margins
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
set changes [layout_changes $snapshot]
foreach name [dict get $changes added] {
    set inst [$block findInst $name]
    if {$name in $new_names || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    place_in_fill $inst [inst_centre $inst]
    lappend new_names $name
}
if {[llength [dict get $changes moved]] || [llength [dict get $changes resized]]} {
    error "eco1: repair moved or resized start cells: [concat [dict get $changes moved] [dict get $changes resized]]"
}
connect_supplies
check_reset_tree

# Write the patch record
set file [open $build/1_patch.rpt w]
puts $file "ECO 1 patch on [file tail $::env(ECO_START)]"
puts $file "\nExisting nets read\n"
dict for {role name} $existing {
    puts $file [format "%-16s %s" $role $name]
}
puts $file "\nCells added\n"
foreach name [lsort [dict get $changes added]] {
    set inst [$block findInst $name]
    set location [lmap value [$inst getLocation] { format %.2f [ord::dbu_to_microns $value] }]
    puts $file [format "%-40s %-18s %s" $name [[$inst getMaster] getName] $location]
}
puts $file "\nCells removed\n"
puts $file [expr {[llength [dict get $changes removed]] ? [join [lsort [dict get $changes removed]] \n] : "none"}]
puts $file "\nNets with changed pins\n"
puts $file [join [lsort [dict get $changes nets]] \n]
puts $file "\nScan chains\n"
puts $file [join $lengths {, }]
close $file
set file [open $build/1_patch.nets w]
puts $file [join [lsort [dict get $changes nets]] \n]
close $file
foreach kind {added removed resized moved nets} {
    puts "eco1: [llength [dict get $changes $kind]] $kind"
}
save_checkpoint 1_patch
