# ECO 2 netlist edit

source flow/settings.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the base database" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the nets that the edit reads
# write_bank is the power unit's bank register, and bit 2 of the holding register's next state is the read-back
# multiplexer's output for that bit. The index decode (address[3:0] == 4) and the register read select (in_register
# with no table read waiting) are found by their function in the read-back cone of STATUS bits 0 and 1, because
# synthesis numbers its nets afresh on every change of the RTL.
source flow/eco2_query.tcl
set holding [find_register $block {u_report.holding_data[2]}]
set bank_flop [find_register $block u_power.write_bank]
set bank_net [[$bank_flop findITerm Q] getNet]
lassign [query_status_nets $block] index_net select_net
set bit_pin [$holding findITerm D]
set bit_net [$bit_pin getNet]
foreach {role net} [list write_bank $bank_net index $index_net select $select_net bit $bit_net] {
    puts "eco: reads $role on [$net getName]"
}

# Choose the islands
# The gates go in the island nearest to the holding register and the two decode nets' drivers, and the first
# inverter of the pair in the island nearest to the bank register, so that the long wire carries the bank from
# the power unit to the read-back multiplexer.
proc island_distance {block island places} {
    set inst [$block findInst ${island}_nand2]
    lassign [centre $inst] x y
    set sum 0
    foreach place $places {
        lassign $place px py
        incr sum [expr {abs($x - $px) + abs($y - $py)}]
    }
    return $sum
}
set islands [lsort -unique [lmap inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_nand2$} [$inst getName] -> island]} continue
    set island
}]]
if {[llength $islands] == 0} { error "eco: the base database has no spare islands" }

# Leave out the islands through which an earlier try of the edit did not route clean
set avoided [expr {[info exists ::env(ECO2_AVOID_ISLANDS)] ? [string trim $::env(ECO2_AVOID_ISLANDS)] : ""}]
if {[llength $avoided]} {
    puts "eco: islands left out after a route that was not clean: [join $avoided {, }]"
    set islands [lmap island $islands { expr {$island in $avoided ? [continue] : $island} }]
}
set gate_places [list [centre $holding] [centre [[$index_net getFirstOutput] getInst]] \
    [centre [[$select_net getFirstOutput] getInst]]]
set gate_island [lindex [lsort -integer -index 1 [lmap island $islands {
    list $island [island_distance $block $island $gate_places]
}]] 0 0]
set bank_island [lindex [lsort -integer -index 1 [lmap island $islands {
    list $island [island_distance $block $island [list [centre $bank_flop]]]
}]] 0 0]
puts "eco: gates from $gate_island, first inverter from $bank_island"
set first_inverter [find_inst $block ${bank_island}_inverter0]
if {$bank_island eq $gate_island} {
    set second_inverter [find_inst $block ${gate_island}_inverter1]
} else {
    set second_inverter [find_inst $block ${gate_island}_inverter0]
}
# Read the select through the gates' island's free inverter where its net has no room
# A NAND2 input on a select net that already drives as many pins as the fanout limit allows would break the limit.
# The inverter then reads the complement of the select, whichever net with room carries it, so the NAND2 still
# gets the select.
proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
set select_inverter ""
if {[net_loads $select_net] >= $eco_fanout_limit} {
    set roomy [lmap net [query_select_complements $block] {
        expr {[net_loads $net] < $eco_fanout_limit ? [list $net [net_loads $net]] : [continue]}
    }]
    if {![llength $roomy]} {
        error "eco: [$select_net getName] drives [net_loads $select_net] pins and no complement of the select has room"
    }
    set complement [lindex [lsort -integer -index 1 $roomy] 0 0]
    if {$bank_island eq $gate_island} { error "eco: $gate_island has no free inverter for the select" }
    set select_inverter [find_inst $block ${gate_island}_inverter1]
    puts "eco: [$select_net getName] drives [net_loads $select_net] pins, so the select is read from\
        [$complement getName] ([net_loads $complement] pins) through [$select_inverter getName]"
}
set nand [find_inst $block ${gate_island}_nand2]
set nor [find_inst $block ${gate_island}_nor2]
set or [find_inst $block ${gate_island}_or2]

# Connect the spares
# Each reconnected input leaves a tie net, whose old wire now ends on a pin of another net, so it is routed again
# with the rest.
set edited [dict create]
set cut [dict create]
set added [dict create]
proc mark {net} {
    global edited
    dict set edited [$net getName] $net
}
proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    mark $net
    return $net
}
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        dict set ::cut [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    mark $net
    dict lappend ::added [$net getName] [iterm_name $iterm]
}
set used [list $first_inverter $second_inverter $nand $nor $or]
if {$select_inverter ne ""} { lappend used $select_inverter }
foreach inst $used {
    $inst setDoNotTouch 0
}
set read_bank [new_net $block eco2_read_bank]
set write_bank_copy [new_net $block eco2_write_bank]
set select_low [new_net $block eco2_status_select_n]
set status_bank [new_net $block eco2_status_bank]
set next_bit [new_net $block eco2_readback_bit2]
attach $first_inverter A $bank_net
attach $first_inverter Y $read_bank
attach $second_inverter A $read_bank
attach $second_inverter Y $write_bank_copy
attach $nand A $index_net
if {$select_inverter eq ""} {
    attach $nand B $select_net
} else {
    set select_copy [new_net $block eco2_select]
    attach $select_inverter A $complement
    attach $select_inverter Y $select_copy
    attach $nand B $select_copy
}
attach $nand Y $select_low
attach $nor A $select_low
attach $nor B $write_bank_copy
attach $nor Y $status_bank
attach $or A $bit_net
attach $or B $status_bank
attach $or X $next_bit
attach $holding D $next_bit
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net [dict values $edited] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Remove the old wires of the nets that lose a pin
# Their wires end on pins that now belong to other nets, so they are routed again whole. Nets that only gain a pin
# keep their wires, and the router adds a branch to each new pin. A wire that is cut must lie below Metal5, whose
# mask stays as it is.
set frozen_shapes {Metal5 Via4 TopVia1 TopMetal1}
foreach net [dict values $cut] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        foreach name $frozen_shapes {
            if {[string match ${name}* $layer]} { error "eco: [$net getName] loses a pin but has wire on $layer" }
        }
    }
    odb::dbWire_destroy $wire
}
set extended [lmap name [lsort [dict keys $edited]] {
    expr {[dict exists $cut $name] || [string match eco2_* $name] ? [continue] : $name}
}]

# Report the edit
set file [open $build/1_patch.rpt w]
puts $file "cell,master,island,x_um,y_um"
foreach inst $used {
    lassign [centre $inst] x y
    regexp {^(spare_\d+)_} [$inst getName] -> island
    puts $file [format "%s,%s,%s,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] $island \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $file ""
puts $file "net,pins,kind"
foreach name [lsort [dict keys $edited]] {
    set net [dict get $edited $name]
    set pins [lmap iterm [$net getITerms] { iterm_name $iterm }]
    if {[string match eco2_* $name]} {
        set kind new
    } elseif {[string match spare_* $name]} {
        set kind tie
    } elseif {$name in $extended} {
        set kind extended
    } else {
        set kind cut
    }
    puts $file "$name,[join $pins { }],$kind"
}
close $file
set file [open $build/edited_nets.txt w]
puts $file [join [lsort [dict keys $edited]] \n]
close $file
set file [open $build/extended_nets.txt w]
foreach name $extended {
    puts $file [list $name {*}[dict get $added $name]]
}
close $file
puts "eco: [dict size $edited] nets edited, listed in $build/1_patch.rpt"

connect_supplies
write_db $build/1_patch.odb
