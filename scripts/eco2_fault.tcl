# ECO 2 query faults

source flow/settings.tcl
set fault $::env(ECO2_FAULT)
read_libraries
read_db $::env(ECO2_FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco2 fault: $fault in a copy of $::env(ECO2_FAULT_DB)"

# Find the nets as the patch does
source flow/eco2_query.tcl
lassign [query_status_nets $block] index_net select_net
set bank_net [register_net $block u_power.write_bank]

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
}

# Give a net a second driver of the same function that takes over one of its loads in the STATUS read-back cone,
# while the net keeps the others
# The copy's driver is a twin of the net's own driver on the same inputs, so the query sees two signals of one
# function. A buffered copy would not do, since the query joins buffered copies of one signal.
proc double_net {block net} {
    set cone [status_cone $block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $cone [[$output getNet] getName]]} {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] < 2} { error "eco2 fault: [$net getName] has fewer than two loads in the STATUS read-back cone" }
    set output [$net getFirstOutput]
    set driver [$output getInst]
    set twin [odb::dbInst_create $block [$driver getMaster] eco2_fault_twin]
    set copy [odb::dbNet_create $block eco2_fault_copy]
    foreach iterm [$driver getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[$mterm getName] eq [[$output getMTerm] getName]} { [$twin findITerm [$mterm getName]] connect $copy }
        } else {
            [$twin findITerm [$mterm getName]] connect [$iterm getNet]
        }
    }
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    move_pin [lindex $loads 0] $copy
    puts "eco2 fault: [iterm_name [lindex $loads 0]] moved from [$net getName] to eco2_fault_copy"
}

# Feed the net's driver from a register outside the query's registers, so that no net has the function
proc break_net {net source} {
    set inst [[$net getFirstOutput] getInst]
    set input [lindex [signal_inputs $inst] 0]
    puts "eco2 fault: [iterm_name $input] moved from [[$input getNet] getName] to [$source getName]"
    move_pin $input $source
}

switch $fault {
    index_doubled { double_net $block $index_net }
    index_removed { break_net $index_net $bank_net }
    select_doubled { double_net $block $select_net }
    select_removed { break_net $select_net $bank_net }
    default { error "eco2 fault: no fault named $fault" }
}

connect_supplies
write_db $::env(ECO2_FAULT_OUT)
