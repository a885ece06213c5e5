# Clock tree

source flow/settings.tcl
source flow/reset_tree.tcl
load_checkpoint 10_repair
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

# Take the memories' clock pins off the clock net
# The tree builder would balance them with the registers, but they must lead the registers, so they join the built
# tree higher up, each through a buffer of its own.
set macro [find_macros $block]
set memory_clocks {}
dict for {role inst} $macro {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        dict lappend memory_clocks $role [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "clock tree: [llength [concat {*}[dict values $memory_clocks]]] memory clock pins held back"

# Build one tree from clk
# The root sits at the clk pin at mid-south. Leaves take eight sinks at most, as the library's fanout limit asks.
hold_spare_flops 0
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr none

hold_spare_flops 1

# Read the constraints again against the built tree
# The memories are still off the tree here, so the check for untimed endpoints waits until they are back on it.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each memory on the tree ahead of the registers
# Each memory gets a buffer beside its clock pins, fed from the tree net nearest to it whose arrival at the fast
# corner leaves the lead with margin. A net is taken only while it drives fewer than eight pins.
set register_mean [register_clock_mean clk fast]
puts [format "clock tree: mean register clock arrival %.3f ns at the fast corner" $register_mean]
set candidates {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" && ![sta::is_clock [sta::find_pin [iterm_name $driver]]]} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [pin_arrival [iterm_name $driver] fast]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival {*}[iterm_place $driver]]
}
puts "clock tree: [llength $candidates] tree nets to choose from"

# Try the tree nets nearest first and keep the first that gives the lead aimed at, measured on the placed wires.
set memory_buffer_master [$db findMaster $memory_clock_cell]
proc memory_lead {pins corner} {
    set mean [register_clock_mean clk $corner]
    set least ""
    foreach pin $pins {
        set lead [expr {$mean - [pin_arrival [iterm_name [lindex $pin 0]] $corner]}]
        if {$least eq "" || $lead < $least} { set least $lead }
    }
    return $least
}
dict for {role pins} $memory_clocks {
    set inst [dict get $macro $role]
    lassign [iterm_place [lindex $pins 0 0]] pin_x pin_y
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        if {$arrival > $register_mean - $memory_lead_aim} continue
        if {[llength [$net getITerms]] - 1 >= 8} continue
        lappend ranked [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $arrival $x $y]
    }
    set buffer [odb::dbInst_create $block $memory_buffer_master "memory_clock_buffer_$role"]
    set net [odb::dbNet_create $block "memory_clock_$role"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins { [lindex $pin 0] connect $net }
    set below [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$macro_halo + 8.0}]]}]
    set best ""
    foreach candidate [lrange [lsort -integer -index 1 $ranked] 0 [expr {$memory_lead_tries - 1}]] {
        lassign $candidate source distance arrival x y

        # Put the buffer halfway between the tree net's driver and the memory
        # Beside the memory it left the whole distance on the tree net, and the derivative's root net, which feeds
        # all five memories, reached 0.72 ns at the slow corner once routed.
        set spot [reset_tree_spot $block [expr {($x + $pin_x) / 2}] [expr {($y + $below) / 2}]]
        $buffer setLocation {*}$spot
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set lead [memory_lead $pins fast]
        puts [format "clock tree: %s memory from %s (%.3f ns, %.0f um away) leads by %.3f ns at the fast corner" \
            $role [$source getName] $arrival [ord::dbu_to_microns $distance] $lead]
        [$buffer findITerm A] disconnect
        if {$best eq "" || $lead > [lindex $best 1]} { set best [list $source $lead $spot] }
        if {$lead >= $memory_lead_accept} break
    }

    # Fall back on the net that gave the largest lead, if it is enough
    if {$best eq "" || [lindex $best 1] < $memory_lead_least} { error "clock tree: no tree net gives the $role memory its lead" }
    $buffer setLocation {*}[lindex $best 2]
    [$buffer findITerm A] connect [lindex $best 0]
    puts [format "clock tree: %s memory takes %s" $role [[lindex $best 0] getName]]
}
detailed_placement
connect_supplies
read_constraints
set_propagated_clock [all_clocks]

# Keep the memory branches as they are through repair
foreach role [dict keys $memory_clocks] {
    set_dont_touch [get_nets "memory_clock_$role"]
    set_dont_touch [get_cells "memory_clock_buffer_$role"]
}

# Repair setup and hold against the built tree
# The memories' inputs need up to 0.43 ns of hold at the fast corner, so hold is repaired with margin.
estimate_parasitics -placement
repair_design {*}$design_margins
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Put the trunk on its wide rule
# The tree is built without a rule, since a repair after a tree built with one has stopped on this machine. The
# trunk is every clock net that drives a buffer of the tree. The leaf nets keep the default rule.
set trunk_rule [dict get $clock_trunk_rule name]
create_ndr -name $trunk_rule -width [dict get $clock_trunk_rule width] -spacing [dict get $clock_trunk_rule spacing]
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [string match sg13g2_buf_* [$master getName]]} {
            lappend trunk [$net getName]
            break
        }
    }
}
if {[llength $trunk] == 0} { error "clock tree: no clock net drives a buffer of the tree" }
foreach name $trunk { assign_ndr -ndr $trunk_rule -net $name }
puts "clock tree: [llength $trunk] trunk nets on rule $trunk_rule"

check_reset_tree
save_checkpoint 11_clock_tree

# Report the tree
estimate_parasitics -placement
report_placed_timing 11_clock_tree
report_clock_tree 11_clock_tree $macro $memory_clocks
