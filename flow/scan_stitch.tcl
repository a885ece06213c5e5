# Scan stitching

source flow/settings.tcl
source flow/reset_tree.tcl
load_checkpoint 8_spares
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops with their places
# The reset synchronizer's first stage samples rst_n straight from the port, so it must not end a chain.
set scan_masters [dict values $scan_twins]
set rst_net [[$block findBTerm rst_n] getNet]
set flops {}
set first_stage {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lappend flops [list $inst {*}[centre $inst]]
    if {[[$inst findITerm D] getNet] eq $rst_net} { lappend first_stage $inst }
}
set count [llength $flops]
puts "scan: $count scan flops, synchronizer first stage [lmap inst $first_stage {$inst getName}]"

# Cut the block into eight strips from south to north with equal flop counts
# Each chain runs east along the upper half of its strip and back west along the lower half, so both its ends lie
# near the scan ports on the west edge.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set first [expr {$k * $count / $scan_chains}]
    set last [expr {($k + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $strip $half end]]
    set order [lmap flop [concat $upper $lower] {lindex $flop 0}]
    if {[lindex $order end] in $first_stage} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# Stitch each chain from scan_in to scan_out
for {set k 0} {$k < $scan_chains} {incr k} {
    set order [lindex $chains $k]
    set previous [port_net $block "scan_in\[$k\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $block $inst]
    }

    # Replace the tie that held scan_out low in the netlist
    set bterm [$block findBTerm "scan_out\[$k\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
    puts "scan: chain $k has [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Check the chains are balanced and end where they should
set lengths [lmap order $chains {llength $order}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan: chains are not balanced ($lengths)"
}
foreach order $chains {
    if {[lindex $order end] in $first_stage} { error "scan: a chain ends on the synchronizer's first stage" }
}

# Drive scan_en through a buffer tree
# Every scan flop and clock gate reads scan_en. Its loads are taken in a snake over the block and cut into groups of
# eight, each behind its own buffer at the group's centre, and the buffers likewise, level by level up to a single
# root. The tree's nets are kept from repair, which would otherwise regroup the constant enable past eight loads.
set buffer [$db findMaster [lindex $scan_enable_cells 0]]
set band [ord::microns_to_dbu 60.0]
proc snake {loads band} {
    set keyed [lmap load $loads {
        lassign $load pin x y
        set strip [expr {$y / $band}]
        list $strip [expr {$strip % 2 ? -$x : $x}] $load
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}
set scan_enable [port_net $block scan_en]
set pin_x [ord::microns_to_dbu [expr {$margin_x + 2.0}]]
set pin_y [[[$block findBTerm scan_en] getBBox] yMin]
set loads {}
foreach iterm [$scan_enable getITerms] {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    $iterm disconnect
}
set load_count [llength $loads]
set level_insts {}
set level_nets {}
set buffers 0
set level 0
while {[llength $loads] > 1} {
    set loads [snake $loads $band]
    set root [expr {[llength $loads] <= 8}]
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]

        # Draw the root toward the pin
        # The pin buffer cannot drive the top group, spread across the block, within the aim even as the largest
        # cell, so the tree ends in one root. At its group's centre the root's wire from the pin buffer runs some
        # 1,500 um, and a third of the way toward the pin evens out that wire and the root's own.
        if {$root} {
            set x [expr {round($x + ($pin_x - $x) / 3.0)}]
            set y [expr {round($y + ($pin_y - $y) / 3.0)}]
        }

        lassign [reset_tree_spot $block $x $y] x y
        set inst [odb::dbInst_create $block $buffer "scan_enable_buffer_${level}_$buffers"]
        set net [odb::dbNet_create $block "scan_enable_${level}_$buffers"]
        [$inst findITerm X] connect $net
        foreach load $group { [lindex $load 0] connect $net }
        $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend drivers [list [$inst findITerm A] $x $y]
        dict lappend level_insts $level $inst
        dict lappend level_nets $level $net
        incr buffers
    }
    set loads $drivers
    incr level
}

# Drive the root from a buffer beside the pin
# The port then sees one gate, and the long wire to the root stays inside the block with its antenna.
set inst [odb::dbInst_create $block $buffer scan_enable_input]
set net [odb::dbNet_create $block scan_enable_buffered]
[$inst findITerm X] connect $net
[lindex $loads 0 0] connect $net
[$inst findITerm A] connect $scan_enable
$inst setLocation $pin_x $pin_y
$inst setPlacementStatus PLACED
dict set level_insts input [list $inst]
dict set level_nets input [list $net]
incr buffers
puts "scan: scan_en drives $load_count loads through $buffers buffers, $level levels under the input buffer"

# Legalize the tree and time it with scan_en free
# Both modes hold scan_en and scan_mode constant, so the timer skips the tree until the case analysis is lifted.
detailed_placement
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
proc print_tree {title levels nets} {
    global scan_enable_slew
    puts "scan: $title"
    puts [format "scan: %-6s %-14s %8s %10s" level cell buffers "slew (ns)"]
    set over 0
    dict for {level insts} $levels {
        set slew [reset_tree_worst_slew [dict get $nets $level]]
        set mark [expr {$slew > $scan_enable_slew ? "  over the aim" : ""}]
        if {$mark ne ""} { incr over }
        puts [format "scan: %-6s %-14s %8d %10.3f%s" $level [[[lindex $insts 0] getMaster] getName] [llength $insts] $slew $mark]
    }
    return $over
}
print_tree "scan_en tree as built, worst slew at each level's loads" $level_insts $level_nets

# Size each level from the leaves up
dict for {level insts} $level_insts {
    foreach name $scan_enable_cells {
        set master [$db findMaster $name]
        foreach inst $insts { $inst swapMaster $master }
        estimate_parasitics -placement
        set slew [reset_tree_worst_slew [dict get $level_nets $level]]
        if {$slew <= $scan_enable_slew} break
    }
    if {$slew > $scan_enable_slew} {
        error [format "scan: level %s of the scan_en tree leaves %.3f ns of slew with %s, over the %.2f ns aimed at" \
            $level $slew $name $scan_enable_slew]
    }
}

# Legalize the sized buffers and check them again
detailed_placement
estimate_parasitics -placement
set over [print_tree "scan_en tree as sized" $level_insts $level_nets]
if {$over} { error "scan: $over levels of the scan_en tree are over the $scan_enable_slew ns aimed at after legalization" }

# Keep the tree from repair
foreach net [concat $scan_enable {*}[dict values $level_nets]] { $net setDoNotTouch 1 }

# Connect the new cells to the grid
connect_supplies

save_checkpoint 9_stitch
