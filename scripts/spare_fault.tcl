# Spare cell faults

source flow/settings.tcl
set fault $::env(SPARE_FAULT)
set prefix spare_05
if {[info exists ::env(SPARE_FAULT_ISLAND)]} { set prefix spare_$::env(SPARE_FAULT_ISLAND) }
read_db $::env(SPARE_FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "spare fault: $fault in $prefix of $::env(SPARE_FAULT_DB)"

proc spare_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "spare fault: no cell $name" }
    return $inst
}

# Remove a cell
# Its dont_touch marks and those of its nets are lifted first, since the database refuses to remove the cell otherwise.
proc remove_cell {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
}

# Find the spare gate that clocks an island's flop, through the tree's buffers under it
proc spare_gate_of {prefix} {
    set net [[[spare_cell ${prefix}_flop] findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match spare_gate_* [$inst getName]]} { return $inst }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    error "spare fault: ${prefix}_flop has no spare gate"
}

# Move a pin onto another net, lifting dont_touch from both nets and the pin's cell first
# Placement repair holds the spare flops dont_touch, which the database enforces on connect and disconnect.
proc move_pin {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
}

switch $fault {
    flop_removed {
        # Remove the island's flop
        remove_cell [spare_cell ${prefix}_flop]
    }
    reset_tied {
        # Hold the flop's reset off with a tie cell of its own
        # The reset nets and the flop are dont_touch, which the database enforces on connect and disconnect.
        set flop [spare_cell ${prefix}_flop]
        set iterm [$flop findITerm RESET_B]
        $flop setDoNotTouch 0
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] fault_reset_tie]
        set net [odb::dbNet_create $block fault_reset_high]
        [$tie findITerm L_HI] connect $net
        $iterm connect $net
        $tie setLocation {*}[$flop getLocation]
        $tie setPlacementStatus PLACED
        connect_supplies
    }
    halo_entered {
        # Move the island into the halo under the delay line memory
        set box [[dict get [find_macros $block] delay256] getBBox]
        set x [expr {[$box xMin] + [ord::microns_to_dbu 20.0]}]
        set y [expr {[$box yMin] - [ord::microns_to_dbu 3.78]}]
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match ${prefix}_* [$inst getName]]} continue
            $inst setLocation $x $y
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            incr moved
        }
        if {$moved == 0} { error "spare fault: no cell in $prefix" }
    }
    column_entered {
        # Move the island's tie cell onto the first register of the FFT site list
        set file [open $build/fft_sites.csv]
        gets $file
        lassign [split [gets $file] ,] name x y
        close $file
        [spare_cell ${prefix}_tie0] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
    tie_removed {
        # Remove a tie cell, which leaves its gates' inputs open
        remove_cell [spare_cell ${prefix}_tie1]
    }
    used_moved {
        # Take the NAND2 into use and move it 100 um east
        set gate [spare_cell ${prefix}_nand2]
        $gate setDoNotTouch 0
        [$gate findITerm Y] connect [odb::dbNet_create $block fault_used]
        lassign [$gate getLocation] x y
        $gate setLocation [expr {$x + [ord::microns_to_dbu 100.0]}] $y
    }
    gate_opened {
        # Open the island's spare gate onto its tie-high with no flop in use
        set gate [spare_gate_of $prefix]
        set high [spare_cell [$gate getName]_tiehi]
        move_pin [$gate findITerm GATE] [[$high findITerm L_HI] getNet]
    }
    flop_ungated {
        # Put the island's flop back on the free-running clock that its gate reads
        set gate [spare_gate_of $prefix]
        move_pin [[spare_cell ${prefix}_flop] findITerm CLK] [[$gate findITerm CLK] getNet]
    }
    gate_scan_tied {
        # Hold the spare gate's test enable low with a tie cell of its own, so its flops no longer shift
        set gate [spare_gate_of $prefix]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] fault_scan_tie]
        set net [odb::dbNet_create $block fault_scan_low]
        [$tie findITerm L_LO] connect $net
        move_pin [$gate findITerm SCE] $net
        $tie setLocation {*}[$gate getLocation]
        $tie setPlacementStatus PLACED
        connect_supplies
    }
    group_overfull {
        # Move flops of other groups under the island's gate until it clocks one more than its limit
        set gate [spare_gate_of $prefix]
        set clock [[$gate findITerm GCLK] getNet]
        set flops [lmap iterm [$clock getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set moved 0
        foreach inst [$block getInsts] {
            if {[llength $flops] + $moved > $spare_gate_group} break
            if {![regexp {^spare_[0-9]+_flop$} [$inst getName]]} continue
            set iterm [$inst findITerm CLK]
            if {[$iterm getNet] eq $clock} continue
            move_pin $iterm $clock
            incr moved
        }
        puts "spare fault: [$gate getName] clocks [expr {[llength $flops] + $moved}] flops"
    }
    branch_early {
        # Feed the island's spare gate from the net under the tree's root, which a built tree reaches first
        set gate [spare_gate_of $prefix]
        set top NULL
        foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
            set root [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$root getMaster] getName]]} {
                set top [[$root findITerm X] getNet]
            }
        }
        if {$top eq "NULL"} { error "spare fault: clk drives no tree buffer" }
        move_pin [$gate findITerm CLK] $top
        puts "spare fault: [$gate getName] now reads [$top getName]"
    }
    default {
        error "spare fault: no fault named $fault"
    }
}

write_db $::env(SPARE_FAULT_OUT)
puts "spare fault: written to $::env(SPARE_FAULT_OUT)"
