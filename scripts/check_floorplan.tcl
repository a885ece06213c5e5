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
# The base's outline and die-area goal were frozen at RTL freeze, the derivative's derived from its first
# scan-inserted netlist
lassign [size_setting {
    vireo_rpu      {1917.12 1198.26 2297209}
    vireo_rpu_p512 {2092.80 1307.88 2737132}
}] planned_width planned_height area_goal
expect {$die_width == $planned_width && $die_height == $planned_height} {outline setting $die_width x $die_height um, as planned} \
    {outline setting $die_width x $die_height um, planned at $planned_width x $planned_height um}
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
expect {$die_width == [lindex $outline 0] && $die_height == [lindex $outline 1]} {outline $die_width x $die_height um, [format %.3f $ratio]:1, long side south} \
    {outline $die_width x $die_height um differs from the setting [join $outline { x }] um}
expect {$die_width * $die_height <= $area_goal} {die area [format %.0f [expr {$die_width * $die_height}]] um2 within the goal} \
    {die area [format %.0f [expr {$die_width * $die_height}]] um2 over the goal of $area_goal um2}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
    } else {
        set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    }
}
set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    expect {$share >= 51.5 && $share <= 53.0} {utilization [format %.2f $share]% of the scan-inserted netlist} \
        {utilization [format %.2f $share]% of the scan-inserted netlist is outside 51.5% to the budget of 53.0%}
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
    set chain_places {}
    set chain_ends {}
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
            dict set chain_places $next [list $k $length]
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
        dict set chain_ends $k [list $length $ends_at_port]
        lappend lengths $length
    }
    expect {[dict size $chained] == [dict size $scan_flops]} {every scan flop is on a chain} \
        {[expr {[dict size $scan_flops] - [dict size $chained]}] scan flops on no chain}
    expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} {chains balanced ($lengths)} {chains unbalanced ($lengths)}

    # Every net from scan_en to the scan enable pins drives at most eight loads
    set worst 0
    set reached 0
    set enabled {}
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
                dict set enabled $inst 1
            }
        }
        set worst [expr {max($worst, $fanout)}]
    }
    expect {$worst <= 8} {scan_en buffer tree, largest fanout $worst} {scan_en tree has a net with fanout $worst}
    expect {$reached >= [dict size $scan_flops]} {scan_en reaches $reached scan enable pins through buffers} \
        {scan_en reaches $reached scan enable pins, fewer than the [dict size $scan_flops] scan flops}
}

# Check the spare cells against their plan
# Tie cells are told by their lack of inputs, since the kit's LEF gives them the plain core class.
set tie_masters {}
proc tie_cell {inst} {
    global tie_masters
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $tie_masters $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
        dict set tie_masters $name [expr {![$master isBlock] && $inputs == 0 && $outputs > 0}]
    }
    dict get $tie_masters $name
}

# Trace a net back to its source through buffers, and through inverters where allowed
proc trace_source {net inverters} {
    set parity 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list $net $parity port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list $net $parity open ""] }
        set inst [$driver getInst]
        set inverts [repeater $inst]
        if {$inverts < 0 || ($inverts && !$inverters)} { return [list $net $parity cell $inst] }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return [list $net $parity open [$inst getName]] }
        set net [$input getNet]
        set parity [expr {$parity ^ $inverts}]
    }
}

# Tell what holds a spare's input: own, another island's tie, open or logic
proc tie_source {net island} {
    if {$net eq "NULL"} { return open }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] ? "logic" : "open"}] }
    set inst [$driver getInst]
    if {![tie_cell $inst]} { return logic }
    if {[regexp "^spare_${island}_tie\[0-9\]+\$" [$inst getName]]} { return own }
    return "tie [$inst getName]"
}

# Pass when a list of faults is empty, else name the first few
proc expect_none {faults good bad} {
    if {[llength $faults] == 0} {
        pass $good
        return
    }
    miss "$bad ([llength $faults])"
    foreach fault [lrange $faults 0 4] { puts "      $fault" }
    if {[llength $faults] > 5} { puts "      and [expr {[llength $faults] - 5}] more" }
}

if {$stage eq "placed"} {
    puts "check: spare cells"
    set per_um [$block getDbUnitsPerMicron]

    # Read the plan
    set plan {}
    set plan_file $build/spares.csv
    if {[file exists $plan_file]} {
        set file [open $plan_file]
        gets $file
        while {[gets $file line] >= 0} {
            if {[string trim $line] eq ""} continue
            lassign [split $line ,] index row column x y
            dict set plan [format %02d $index] [list $row $column $x $y]
        }
        close $file
    } else {
        miss "no island plan at $plan_file"
    }

    # Sort the cells into islands and logic
    set islands {}
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> island role]} {
            dict set islands $island $role $inst
            continue
        }
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        if {[tie_cell $inst]} continue
        lappend logic $inst
    }
    set count [dict size $islands]
    expect {$count >= $spare_islands_least && $count <= $spare_islands_most} \
        {$count islands, within $spare_islands_least to $spare_islands_most} \
        {$count islands, outside $spare_islands_least to $spare_islands_most}
    set missing [lmap island [dict keys $plan] { expr {[dict exists $islands $island] ? [continue] : "spare_$island"} }]
    set unplanned [lmap island [dict keys $islands] { expr {[dict exists $plan $island] ? [continue] : "spare_$island"} }]
    expect {[llength $missing] == 0} {all [dict size $plan] islands of the plan placed} \
        {[llength $missing] islands of the plan not in the layout, such as [lrange $missing 0 4]}
    expect {[llength $unplanned] == 0} {no island outside the plan} \
        {[llength $unplanned] islands not in the plan, such as [lrange $unplanned 0 4]}
    if {$count == 0} { miss "no spare cells to check" }
}

if {$stage eq "placed" && $count > 0} {
    # Count the spare cells by master
    set types {}
    set spare_area 0.0
    dict for {island cells} $islands {
        foreach inst [dict values $cells] {
            set master [$inst getMaster]
            dict incr types [$master getName]
            set spare_area [expr {$spare_area + [area $master]}]
        }
    }
    set spare_count [tcl::mathop::+ {*}[dict values $types]]
    set logic_area 0.0
    foreach inst $logic { set logic_area [expr {$logic_area + [area [$inst getMaster]]}] }
    puts [format "      %d spare cells, %.2f%% of the %d placed logic cells, %.0f um2, %.2f%% of their area" \
        $spare_count [expr {100.0 * $spare_count / [llength $logic]}] [llength $logic] $spare_area \
        [expr {100.0 * $spare_area / $logic_area}]]
    foreach name [lsort [dict keys $types]] {
        set master [[ord::get_db] findMaster $name]
        puts [format "      %-20s %5d %9.1f um2" $name [dict get $types $name] [expr {[dict get $types $name] * [area $master]}]]
    }

    # Check each island's mix
    set least [expr {[llength $spare_mix] / 2 + 1}]
    set faults {}
    dict for {island cells} $islands {
        foreach {kind master} $spare_mix {
            if {![dict exists $cells $kind]} {
                lappend faults "spare_$island has no $kind"
            } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
                lappend faults "spare_${island}_$kind is [[[dict get $cells $kind] getMaster] getName], planned $master"
            }
        }
        set ties 0
        dict for {role inst} $cells {
            if {[regexp {^tie[0-9]+$} $role]} {
                incr ties
                if {[[$inst getMaster] getName] ne $spare_tie_cell} {
                    lappend faults "spare_${island}_$role is [[$inst getMaster] getName], planned $spare_tie_cell"
                }
            } elseif {![dict exists $spare_mix $role]} {
                lappend faults "spare_${island}_$role is no part of the mix"
            }
            if {![$inst isPlaced]} { lappend faults "spare_${island}_$role is not placed" }
        }
        if {$ties == 0} { lappend faults "spare_$island has no tie cell" }
        if {[dict size $cells] < $least} { lappend faults "spare_$island has [dict size $cells] cells, fewer than $least" }
    }
    expect_none $faults "every island holds its [expr {[llength $spare_mix] / 2}] kinds, tie cells and $least cells or more" \
        "faults in the islands' mix"

    # Measure each island's box and centre
    set boxes {}
    set centres {}
    dict for {island cells} $islands {
        set box [[lindex [dict values $cells] 0] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach inst [dict values $cells] {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        dict set boxes $island [list $x0 $y0 $x1 $y1]
        dict set centres $island [list [expr {($x0 + $x1) / 2.0 / $per_um}] [expr {($y0 + $y1) / 2.0 / $per_um}]]
    }

    # Report how far legalization took each island from its spot
    set offsets {}
    dict for {island place} $plan {
        if {![dict exists $centres $island]} continue
        lassign $place - - x y
        lassign [dict get $centres $island] cx cy
        lappend offsets [list $island [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    if {[llength $offsets]} {
        set offsets [lsort -real -index 1 $offsets]
        set far [lmap entry $offsets { expr {[lindex $entry 1] > $spare_reach_margin ? [format "spare_%s %.1f um" {*}$entry] : [continue]} }]
        puts [format "      island centres lie %.1f to %.1f um from their planned spots, %d over %.0f um%s" \
            [lindex $offsets 0 1] [lindex $offsets end 1] [llength $far] $spare_reach_margin \
            [expr {[llength $far] ? " ([join [lreverse $far] {, }])" : ""}]]
    }

    # Check the grid's pitch
    set grid {}
    dict for {island place} $plan {
        if {[lindex $place 0] >= 0 && [dict exists $centres $island]} { lappend grid $island }
    }
    set spacing {}
    foreach island $grid {
        lassign [dict get $centres $island] x y
        set nearest Inf
        foreach other $grid {
            if {$other eq $island} continue
            lassign [dict get $centres $other] ox oy
            set nearest [expr {min($nearest, hypot($ox - $x, $oy - $y))}]
        }
        lappend spacing $nearest
    }
    if {[llength $spacing] < 2} {
        miss "[llength $spacing] grid islands, too few to measure the pitch"
    } else {
        set spacing [lsort -real $spacing]
        set median [lindex $spacing [expr {[llength $spacing] / 2}]]
        expect {abs($median - $spare_pitch) <= 0.1 * $spare_pitch} \
            {[llength $grid] grid islands, median spacing [format %.1f $median] um against a pitch of $spare_pitch um} \
            {[llength $grid] grid islands, median spacing [format %.1f $median] um, more than 10% off the pitch of $spare_pitch um}
    }

    # Keep every spare cell out of the memory halos and the bit-slice columns
    set columns [fft_columns $block]
    set halo_dbu [expr {round($macro_halo * $per_um)}]
    set halo_faults {}
    set column_faults {}
    dict for {island cells} $islands {
        set in_halo {}
        set in_column {}
        dict for {role inst} $cells {
            set box [$inst getBBox]
            foreach macro $macros {
                set keep [$macro getBBox]
                if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
                    [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
                    lappend in_halo "[$inst getName] in the halo of [$macro getName]"
                }
            }
            foreach column $columns {
                lassign $column x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend in_column [$inst getName]
                    break
                }
            }
        }
        if {[llength $in_halo]} { lappend halo_faults "spare_$island lies in the halo: [lindex $in_halo 0]" }
        if {[llength $in_column]} {
            lappend column_faults "spare_$island has [llength $in_column] cells in a bit-slice column, such as [lindex $in_column 0]"
        }
    }
    expect_none $halo_faults "no spare cell within $macro_halo um of a memory" "islands in a memory halo"
    expect_none $column_faults "no spare cell in the [llength $columns] bit-slice columns" "islands in bit-slice columns"

    # Measure the reach from every logic cell to its nearest island
    set points [dict values $centres]
    set distances {}
    set farthest -1.0
    set farthest_cell ""
    foreach inst $logic {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $per_um}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $per_um}]
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        lappend distances $nearest
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    set distances [lsort -real $distances]
    set percentile [lindex $distances [expr {int(ceil(0.99 * [llength $distances])) - 1}]]
    set limit [expr {$spare_reach + $spare_reach_margin}]
    expect {$farthest <= $limit} \
        {[llength $logic] logic cells within [format %.0f $limit] um of an island, farthest $farthest_cell at [format %.1f $farthest] um, 99% within [format %.1f $percentile] um} \
        {$farthest_cell lies [format %.1f $farthest] um from the nearest island, over [format %.0f $limit] um (99% within [format %.1f $percentile] um)}

    # Find the reset root of the other flops
    set roots {}
    set tied 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [trace_source [$iterm getNet] 0] net - stop driver
        if {$stop eq "cell" && [tie_cell $driver]} {
            incr tied
            continue
        }
        dict incr roots [$net getName]
    }
    set reset_root ""
    set reset_sinks 0
    dict for {name sinks} $roots {
        if {$sinks > $reset_sinks} {
            set reset_root $name
            set reset_sinks $sinks
        }
    }
    expect {$reset_root ne ""} {reset root $reset_root, which $reset_sinks other flops share ($tied more tied off)} \
        {no reset root among the other flops}
    if {[dict size $roots] > 1} {
        puts "      other reset roots: [join [lmap {name sinks} $roots { expr {$name eq $reset_root ? [continue] : "$name ($sinks)"} }] {, }]"
    }

    # Collect the spare clock gates with their tie cells
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_gate_([0-9]+)(?:_(tielo|tiehi))?$} [$inst getName] -> number role]} {
            dict set gates $number [expr {$role eq "" ? "gate" : $role}] $inst
        }
    }
    set gate_flops {}

    # Check the spare flops
    set faults {}
    set used {}
    set trees {gated 0 reset 0 enable 0 chain 0 tied 0}
    set flops 0
    dict for {island cells} $islands {
        if {![dict exists $cells flop]} continue
        set flop [dict get $cells flop]
        incr flops
        set name [$flop getName]
        set pins {}
        foreach pin {CLK RESET_B SCE SCD D Q} {
            set iterm [$flop findITerm $pin]
            dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {"NULL" in [dict values $pins]} {
            lappend faults "$name has open pins ([join [lmap {pin net} $pins { expr {$net eq "NULL" ? $pin : [continue]} }] {, }])"
            continue
        }

        # Clock, through buffers and inverter pairs to a spare gate's output
        lassign [trace_source [dict get $pins CLK] 1] net parity stop driver
        if {$stop eq "cell" && $parity == 0 && [regexp {^spare_gate_([0-9]+)$} [$driver getName] -> number]
            && [[$driver getMaster] getName] eq $spare_gate_cell} {
            dict incr trees gated
            dict lappend gate_flops $number $flop
        } elseif {$stop eq "port" && $driver eq "clk"} {
            lappend faults "$name: CLK comes from the free-running clock, not a spare gate"
        } elseif {$stop eq "cell" && [tie_cell $driver]} {
            lappend faults "$name: CLK tied off by [$driver getName]"
        } else {
            lappend faults "$name: CLK traces back to net [$net getName], not a spare gate"
        }

        # Reset, through buffers to the root
        lassign [trace_source [dict get $pins RESET_B] 0] net - stop driver
        if {$stop eq "cell" && [tie_cell $driver]} {
            lappend faults "$name: RESET_B tied off by [$driver getName]"
        } elseif {[$net getName] eq $reset_root} {
            dict incr trees reset
        } else {
            lappend faults "$name: RESET_B traces back to net [$net getName], not the reset root $reset_root"
        }

        # Scan enable and chain
        if {[dict exists $enabled $flop]} {
            dict incr trees enable
        } else {
            lappend faults "$name: SCE is off the scan_en tree"
        }
        if {![dict exists $chain_places $flop]} {
            lappend faults "$name is on no scan chain"
        } else {
            lassign [dict get $chain_places $flop] k position
            lassign [dict get $chain_ends $k] length ends
            if {$position < $length - 1 || $ends} {
                dict incr trees chain
            } else {
                lappend faults "$name ends chain $k short of scan_out\[$k\]"
            }
        }

        # Data input, tied unless an edit took the flop
        set source [tie_source [dict get $pins D] $island]
        if {$source eq "own"} {
            dict incr trees tied
        } elseif {$source eq "logic"} {
            lappend used $flop
        } else {
            lappend faults "$name: D is [expr {$source eq "open" ? "open" : "on the $source of another island"}]"
        }
    }
    puts [format "      %d spare flops: %d behind spare gates, %d on the reset tree, %d on the scan enable tree, %d on chains, %d with D tied" \
        $flops {*}[dict values $trees]]
    expect_none $faults "every spare flop behind a spare gate, on the reset and scan enable trees and on a chain, with only D tied" \
        "faults in the spare flops"

    # Check the spare gates
    # A gate's clock comes from clk, SCE from the scan_en tree and GATE from its own tie-low, which drives nothing
    # else. Its own tie-high lies beside it on a net with no load, or on GATE alone once an ECO has taken one of its
    # flops. No more than a leaf's fanout of spare flops, and nothing else, hangs under a gate.
    set faults {}
    set tie_reach [expr {round($spare_gate_tie_reach * $per_um)}]
    set sizes {}
    dict for {number cells} $gates {
        set name spare_gate_$number
        set missing [lmap {role cell} [list gate $name tielo ${name}_tielo tiehi ${name}_tiehi] {
            expr {[dict exists $cells $role] ? [continue] : $cell}
        }]
        if {[llength $missing]} {
            lappend faults "spare gate $number has no [join $missing {, }]"
            continue
        }
        set gate [dict get $cells gate]
        set low [dict get $cells tielo]
        set high [dict get $cells tiehi]
        foreach {inst master} [list $gate $spare_gate_cell $low $spare_tie_cell $high $spare_gate_high_cell] {
            if {[[$inst getMaster] getName] ne $master} { lappend faults "[$inst getName] is [[$inst getMaster] getName], planned $master" }
        }
        foreach inst [list $low $high] {
            if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" }
        }
        set pins {}
        foreach pin {CLK GATE SCE GCLK} {
            set iterm [$gate findITerm $pin]
            dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        set low_net [[$low findITerm L_LO] getNet]
        set high_net [[$high findITerm L_HI] getNet]
        if {"NULL" in [concat [dict values $pins] $low_net $high_net]} {
            lappend faults "$name or its ties have open pins"
            continue
        }
        lassign [trace_source [dict get $pins CLK] 1] net parity stop driver
        if {!($stop eq "port" && $driver eq "clk" && $parity == 0)} {
            lappend faults "$name: CLK traces back to net [$net getName], not the clk port"
        }
        if {![dict exists $enabled $gate]} { lappend faults "$name: SCE is off the scan_en tree" }

        # GATE held low by its own tie, or opened onto its own high tie for a used flop
        set flops_here [expr {[dict exists $gate_flops $number] ? [dict get $gate_flops $number] : {}}]
        set in_use [llength [lmap flop $flops_here { expr {$flop in $used ? $flop : [continue]} }]]
        set gate_net [dict get $pins GATE]
        if {$gate_net eq $low_net} {
            if {$in_use} { lappend faults "$name: GATE tied low while $in_use of its flops are in use" }
        } elseif {$gate_net eq $high_net} {
            if {!$in_use} { lappend faults "$name: GATE tied high with no spare flop in use" }
        } else {
            set driver [$gate_net getFirstOutput]
            set source [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]
            lappend faults "$name: GATE is on net [$gate_net getName] from $source, not its own tie-low"
        }
        foreach net [list $low_net $high_net] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || $iterm eq [$gate findITerm GATE]} continue
                lappend faults "$name: [$net getName] also ties [iterm_name $iterm]"
            }
        }
        set box [$gate getBBox]
        set other [$high getBBox]
        set gap [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax], 0) + max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax], 0)}]
        if {$gap > $tie_reach} {
            lappend faults [format "%s_tiehi lies %.1f um from its gate, over %.0f um" $name [um $gap] $spare_gate_tie_reach]
        }

        # Count what hangs under the gate
        set sinks [through_buffers [dict get $pins GCLK]]
        set others [lmap iterm $sinks { expr {[$iterm getInst] in $flops_here ? [continue] : [iterm_name $iterm]} }]
        if {[llength $others]} { lappend faults "$name clocks [llength $others] pins besides spare flops, such as [lindex $others 0]" }
        if {[llength $flops_here] == 0} {
            lappend faults "$name clocks no spare flop"
        } elseif {[llength $flops_here] > $spare_gate_group} {
            lappend faults "$name clocks [llength $flops_here] spare flops, over $spare_gate_group"
        }
        lappend sizes [llength $flops_here]

        # Hold the gate near the centre of its islands
        if {[llength $flops_here]} {
            set x 0.0
            set y 0.0
            foreach flop $flops_here {
                regexp {^spare_([0-9]+)_} [$flop getName] -> island
                lassign [dict get $centres $island] cx cy
                set x [expr {$x + $cx / [llength $flops_here]}]
                set y [expr {$y + $cy / [llength $flops_here]}]
            }
            set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
            if {$distance > $spare_reach} {
                lappend faults [format "%s lies %.1f um from the centre of its islands, over %.0f um" $name $distance $spare_reach]
            }
        }
    }
    set least [expr {($count + $spare_gate_group - 1) / $spare_gate_group}]
    expect {[dict size $gates] == $least} {[dict size $gates] spare gates for $count islands, the least at $spare_gate_group a gate} \
        {[dict size $gates] spare gates for $count islands, where $spare_gate_group a gate needs $least}
    if {[llength $sizes]} {
        puts "      spare gates clock [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] spare flops each"
    }
    expect_none $faults "every spare gate on clk and scan_en, GATE on its own tie-low with a tie-high beside it, $spare_gate_group spare flops at most behind it" \
        "faults in the spare gates"

    # Check the spare gates and tie cells
    set faults {}
    dict for {island cells} $islands {
        dict for {role inst} $cells {
            set name [$inst getName]
            if {$role eq "flop"} continue
            if {[regexp {^tie[0-9]+$} $role]} {
                if {![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
                set output ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
                }
                if {$output eq "" || $output eq "NULL"} {
                    lappend faults "$name drives no net"
                    continue
                }
                set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                if {[llength $loads] > 8} { lappend faults "$name drives [llength $loads] pins, over eight" }
                foreach iterm $loads {
                    if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
                        lappend faults "$name ties [[$iterm getInst] getName], outside its island"
                    }
                }
                continue
            }
            set driving 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driving 1 }
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set source [tie_source [$iterm getNet] $island]
                if {$source eq "open"} {
                    lappend faults "$name: $pin is open"
                } elseif {$source ne "own" && !$driving} {
                    lappend faults "$name: $pin is on [expr {$source eq "logic" ? "net [[$iterm getNet] getName]" : "the $source of another island"}] while its output is open"
                }
            }
            if {$driving} {
                lappend used $inst
            } elseif {![$inst isDoNotTouch]} {
                lappend faults "$name is not dont_touch"
            }
        }
    }
    expect_none $faults "every unused spare gate tied to its own island's tie cells and its outputs open, gates and ties dont_touch" \
        "faults in the spare gates and tie cells"

    # Hold each used spare to its island
    # The plan keeps no cell's place, so a used cell must lie within the box of its island's unused cells, grown by
    # the reach margin.
    set faults {}
    set grow [expr {round($spare_reach_margin * $per_um)}]
    foreach inst $used {
        regexp {^spare_([0-9]+)_} [$inst getName] -> island
        set others [lmap other [dict values [dict get $islands $island]] { expr {$other in $used ? [continue] : $other} }]
        if {[llength $others] == 0} {
            lappend faults "[$inst getName]: every cell of spare_$island is used"
            continue
        }
        set box [[lindex $others 0] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach other $others {
            set box [$other getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x0 - $grow || [$box xMax] > $x1 + $grow || [$box yMin] < $y0 - $grow || [$box yMax] > $y1 + $grow} {
            lappend faults "[$inst getName] lies outside spare_$island"
        }
    }
    if {[llength $used]} {
        puts "      [llength $used] spares used: [join [lsort [lmap inst $used { $inst getName }]] {, }]"
    }
    expect_none $faults "every used spare ([llength $used]) in place in its island" "used spares away from their islands"
}

puts "check: $checks checks, $misses missed"
if {$misses > 0} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
