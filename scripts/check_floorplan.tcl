# Floorplan and scan check

source flow/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set checkpoint [dict get {floorplan 7_fft placed 10_repair} $stage]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$checkpoint.odb"}]
set misses 0
set checks 0

proc miss {text} {
    global misses checks
    puts "MISS  $text"
    incr misses
    incr checks
}
proc pass {text} {
    global checks
    puts "ok    $text"
    incr checks
}
proc expect {condition good bad} {
    if {[uplevel 1 [list expr $condition]]} { pass [uplevel 1 [list subst $good]] } else { miss [uplevel 1 [list subst $bad]] }
}
proc um {value} { ord::dbu_to_microns $value }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Check the flow's settings
puts "check: settings"
expect {$die_width == 1917.12 && $die_height == 1198.26} {outline setting $die_width x $die_height um, as frozen} \
    {outline setting $die_width x $die_height um, frozen at 1917.12 x 1198.26 um}
set outline [list $die_width $die_height]
expect {$signal_layers eq "Metal1-Metal5"} {signals on Metal1 to Metal5} {signal layers are $signal_layers}
expect {$scan_chains == 8} {eight scan chains} {$scan_chains scan chains}
expect {$macro_channel >= 40.0} {macro channels of $macro_channel um} {macro channels of $macro_channel um}

puts "check: reading $database ($stage)"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline and utilization
puts "check: outline and utilization"
set ratio [expr {$die_width / $die_height}]
expect {[list $die_width $die_height] eq $outline} {outline $die_width x $die_height um, [format %.3f $ratio]:1, long side south} \
    {outline $die_width x $die_height um differs from the setting [join $outline { x }] um}
expect {$die_width * $die_height <= 2297209} {die area [format %.0f [expr {$die_width * $die_height}]] um2 within the frozen goal} \
    {die area [format %.0f [expr {$die_width * $die_height}]] um2 over the goal of 2297209 um2}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
    } else {
        set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    }
}
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    expect {abs($share - 52.0) <= 0.5} {utilization [format %.2f $share]% of the scan-inserted netlist} \
        {utilization [format %.2f $share]% of the scan-inserted netlist, planned 52%}
} else {
    expect {$share >= 52.0 && $share <= 58.0} {placed utilization [format %.2f $share]%, repair added [format %.0f [expr {$share - 52.0}]] points at most} \
        {placed utilization [format %.2f $share]% is outside 52% to 58%}
}

# Check the macros
puts "check: macros"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
expect {[llength $macros] == 5} {five macros} {[llength $macros] macros}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "R0"} {$name in R0} {$name in [$inst getOrient]}
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {$name fixed} {$name is [$inst getPlacementStatus]}
    expect {[$box xMin] >= [$core xMin] && [$box yMin] > [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
        {$name inside the core and off the south edge} {$name leaves the core or sits on the south edge}
    set edges {}
    if {[$box xMin] == [$core xMin]} { lappend edges west }
    if {[$box xMax] == [$core xMax]} { lappend edges east }
    if {[$box yMax] == [$core yMax]} { lappend edges north }
    expect {[llength $edges] > 0} {$name flush with the $edges edge} {$name touches no core edge}

    # Every signal pin lies on the macro's south side, facing rows of standard cells
    set pins_low 0
    set pins_other 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape yMax] <= [ord::microns_to_dbu 1.0]} { incr pins_low } else { incr pins_other }
            }
        }
    }
    expect {$pins_other == 0 && $pins_low > 0} {$name has its $pins_low signal pins on its south side} \
        {$name has $pins_other signal pin shapes off its south side}
    set below [expr {[$box yMin] - [ord::microns_to_dbu 30.0]}]
    set free 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] >= $below && [$area yMax] <= [$box yMin] && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} { incr free }
    }
    expect {$free > 0} {$name faces $free row pieces within 30 um of its pins} {$name faces no rows below its pins}
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        set dx [expr {max([$second xMin] - [$box xMax], [$box xMin] - [$second xMax])}]
        set dy [expr {max([$second yMin] - [$box yMax], [$box yMin] - [$second yMax])}]
        set channel [um [expr {max($dx, $dy)}]]
        if {$channel < 40.0} { miss "$name and [$other getName] are $channel um apart" }
    }
}

# Check the keep-outs around the macros
puts "check: keep-outs"
set halo [ord::microns_to_dbu $macro_halo]
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr inside
            if {$inside <= 5} { puts "      [$inst getName] inside the keep-out of [$macro getName]" }
        }
    }
}
expect {$inside == 0} {no cell within $macro_halo um of a macro} {$inside cells within $macro_halo um of a macro}

# Check the pins: sides and the hub's order
puts "check: pins"
set south {}
foreach i [lsearch -all [lrepeat 24 x] x] { lappend south "sample_data\[$i\]" }
lappend south sample_valid sample_sweep
foreach i [lsearch -all [lrepeat 32 x] x] { lappend south "packet_data\[$i\]" }
lappend south packet_valid packet_ready clk rst_n
foreach i [lsearch -all [lrepeat 64 x] x] { lappend south "report_data\[$i\]" }
lappend south report_valid report_ready
set west {scan_mode scan_en}
foreach i [lsearch -all [lrepeat 8 x] x] { lappend west "scan_in\[$i\]" "scan_out\[$i\]" }
set places {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] { foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] } }
        expect {[lsort -unique $layers] eq "TopMetal1"} {supply pin $name on TopMetal1} {supply pin $name on [lsort -unique $layers]}
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} { set side south } elseif {[$box xMin] == [$die xMin]} { set side west } elseif {[$box yMax] == [$die yMax]} { set side north } else { set side east }
    dict set places $name [list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set wrong 0
foreach name [dict keys $places] {
    set side [lindex [dict get $places $name] 0]
    set want [expr {$name in $south ? "south" : ($name in $west ? "west" : "none")}]
    if {$side ne $want} {
        miss "$name on the $side edge, planned $want"
        incr wrong
    }
}
expect {$wrong == 0} {[dict size $places] signal pins on their planned edges, none north or east} {$wrong pins on the wrong edge}
set previous -1
set order_breaks 0
foreach name $south {
    if {![dict exists $places $name]} { miss "$name is missing"; continue }
    set x [lindex [dict get $places $name] 1]
    if {$x <= $previous} {
        incr order_breaks
        if {$order_breaks <= 5} { puts "      $name lies west of the pin before it" }
    }
    set previous $x
}
expect {$order_breaks == 0} {south pins in the hub's order, west to east, LSB first} {$order_breaks south pins out of order}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {clk rst_n} {
    set offset [um [expr {int(abs([lindex [dict get $places $name] 1] - $middle))}]]
    expect {$offset <= 10.0} {$name at mid-south ($offset um off centre)} {$name $offset um from mid-south}
}

# Check the power grid layers
puts "check: power grid and routing layers"
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict incr grid_layers [[$shape getTechLayer] getName]
        }
    }
}
expect {[lsort [dict keys $grid_layers]] eq {Metal1 Metal5 TopMetal1}} {grid on [lsort [dict keys $grid_layers]]} \
    {grid on [lsort [dict keys $grid_layers]], planned Metal1, Metal5 and TopMetal1}
# Walk each routed wire's paths and vias, which a placed database does not have yet
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode in {0 1 2 3 6 7} && [[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} {
            incr high
            break
        }
    }
}
expect {$high == 0} {no signal wire above Metal5} {$high signal nets above Metal5}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
expect {$open == 0} {every supply pin connected} {$open supply pins unconnected}

# Check the scripted FFT registers sit on their sites
puts "check: bit slices"
set moved 0
set sites 0
set file [open $build/fft_sites.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] name x y
    set inst [$block findInst $name]
    incr sites
    if {$inst eq "NULL"} { incr moved; continue }
    set box [$inst getBBox]
    set distance [expr {hypot([um [$box xMin]] - $x, [um [$box yMin]] - $y)}]
    if {$distance > 5.0} {
        incr moved
        if {$moved <= 5} { puts [format "      %s is %.2f um from its site" $name $distance] }
    }
}
close $file
expect {$sites > 0 && $moved == 0} {$sites scripted registers within 5 um of their sites} {$moved of $sites scripted registers off their sites}

# Check the scan chains and the scan enable tree
puts "check: scan"
set scan_masters [dict values $scan_twins]
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} { incr plain }
    if {$master in $scan_masters} { dict set scan_flops $inst 1 }
}
expect {$plain == 0} {every flop is a scan flop ([dict size $scan_flops])} {$plain flops without scan}

# Follow a net through buffers and inverters, which repair may put on chain and enable nets; keep the loads seen
# with an even number of inversions.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { return 0 }
    if {[string match sg13g2_inv_* $master]} { return 1 }
    return -1
}
proc through_buffers {net {parity 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inverts [repeater $inst]
        if {$inverts >= 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[through_buffers [$output getNet] [expr {$parity ^ $inverts}]]
                }
            }
        } elseif {$parity == 0} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc reaches_port {net name {parity 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name && $parity == 0} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set inverts [repeater $inst]
        if {$inverts < 0} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name [expr {$parity ^ $inverts}]]} { return 1 }
        }
    }
    return 0
}
proc driver_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [driver_port [[$inst findITerm A] getNet]] }
    }
    return ""
}

if {$stage eq "placed"} {
    set chained {}
    set lengths {}
    for {set k 0} {$k < 8} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set length 0
        set last ""
        while {$net ne "NULL"} {
            set next ""
            foreach iterm [through_buffers $net] {
                if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan_flops [$iterm getInst]]} { set next [$iterm getInst] }
            }
            if {$next eq "" || [dict exists $chained $next]} break
            dict set chained $next $k
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        set ends_at_port 0
        if {$last ne ""} {
            set ends_at_port [reaches_port [[$last findITerm Q] getNet] "scan_out\[$k\]"]
            if {[driver_port [[$last findITerm D] getNet]] eq "rst_n"} { miss "chain $k ends on the reset synchronizer's first stage" }
        }
        expect {$ends_at_port} {chain $k: $length flops from scan_in\[$k\] to scan_out\[$k\]} {chain $k: $length flops, does not reach scan_out\[$k\]}
        lappend lengths $length
    }
    expect {[dict size $chained] == [dict size $scan_flops]} {every scan flop is on a chain} \
        {[expr {[dict size $scan_flops] - [dict size $chained]}] scan flops on no chain}
    expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {chains balanced ($lengths)} {chains unbalanced ($lengths)}

    # Every net from scan_en to the scan enable pins drives at most eight loads
    set worst 0
    set reached 0
    set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net parity
        set nets [lrange $nets 1 end]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set inverts [repeater $inst]
            if {$inverts >= 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$parity ^ $inverts}]] }
                }
            } elseif {[[$iterm getMTerm] getName] in {SCE} && $parity == 0} {
                incr reached
            }
        }
        set worst [expr {max($worst, $fanout)}]
    }
    expect {$worst <= 8} {scan_en buffer tree, largest fanout $worst} {scan_en tree has a net with fanout $worst}
    expect {$reached >= [dict size $scan_flops]} {scan_en reaches $reached scan enable pins through buffers} \
        {scan_en reaches $reached scan enable pins, fewer than the [dict size $scan_flops] scan flops}
}

puts "check: $checks checks, $misses missed"
if {$misses > 0} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
