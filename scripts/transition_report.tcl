# Transition report

# Run the body under catch, so that every stop, whatever raised it, ends on a MISS line
if {![info exists transition_body]} {
    set transition_body 1
    set misses {}
    if {[catch {source [info script]} result]} {
        puts "MISS  transition report: $result"
        exit 1
    }
    if {[llength $misses]} {
        foreach miss $misses { puts "MISS  $miss" }
        puts "transition report: FAIL, [llength $misses] missed"
        exit 1
    }
    puts "transition report: PASS"
    exit 0
}

if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) [file normalize build/flow] }
source flow/settings.tcl
source flow/reset_tree.tcl
proc plain {name} { string map {\\ {}} $name }

# Read the run's settings
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
    string trim $::env($name)
}
set database [setting TRANSITION_DB]
set out [setting TRANSITION_OUT]
set spef [expr {[info exists ::env(TRANSITION_SPEF)] ? [string trim $::env(TRANSITION_SPEF)] : ""}]
if {![file isfile $database]} { error "TRANSITION_DB $database does not exist" }
if {$spef ne ""} {
    foreach corner {slow fast} {
        if {![file isfile ${spef}_$corner.spef]} { error "TRANSITION_SPEF names ${spef}_$corner.spef, which does not exist" }
    }
}
if {![file isdirectory [file dirname $out]]} { error "the folder above TRANSITION_OUT $out does not exist" }
file mkdir $out
foreach name {transition.rpt worst.csv classes.csv over_limit.csv longest.csv scan_trees.csv ties.csv} {
    file delete $out/$name
}

# Take the limit from both modes' constraints, unless the run names one
set limits {}
foreach file {constraints/func.sdc constraints/shift.sdc} {
    set stream [open $file]
    set found [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]\s*$} [read $stream]]
    close $stream
    foreach {- value} $found { dict lappend limits $value $file }
}
if {[dict size $limits] > 1} { error "the constraints set different transition limits: $limits" }
set limit_source ""
if {[info exists ::env(TRANSITION_LIMIT)] && [string trim $::env(TRANSITION_LIMIT)] ne ""} {
    set limit [string trim $::env(TRANSITION_LIMIT)]
    set limit_source "TRANSITION_LIMIT"
} elseif {[dict size $limits] == 1} {
    set limit [lindex [dict keys $limits] 0]
    set limit_source "set_max_transition in [join [dict get $limits $limit] { and }]"
} else {
    set limit 0.7
    set limit_source "the default, since the constraints set no set_max_transition"
}
if {![string is double -strict $limit] || $limit <= 0} { error "TRANSITION_LIMIT $limit is no time in ns" }
puts "transition report: limit $limit ns from $limit_source"

# Load the database with both corners' wires
puts "transition report: reading $database"
read_libraries
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "the database's top is [$block getName], not $design (FLOW_DESIGN)" }
source $platform/setRC.tcl
if {$spef eq ""} {
    estimate_parasitics -placement
    set wires "estimated from placement"
} else {
    read_corner_parasitics {slow {func slow} fast {func fast}} [dict create slow ${spef}_slow.spef fast ${spef}_fast.spef]
    set wires "from [file tail $spef]_slow.spef and _fast.spef"
}

# Read the functional constraints, with propagated clocks where the tree is built
# Clock gates drive clock nets from synthesis on, so only a clock net driven by a buffer shows a built tree.
set tree_nets 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [reset_tree_kind [$driver getInst]] eq "buffer"} { incr tree_nets }
}
set ::clock_tree_built [expr {$tree_nets > 0}]
read_constraints
set_max_transition $limit [current_design]
puts "transition report: functional constraints read, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Name the nets of the clocks' source ports, which are signal nets until the tree is built
set clock_source_nets {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { dict set clock_source_nets [plain [[$bterm getNet] getName]] 1 }
    }
}
if {![dict size $clock_source_nets]} { error "no clock of the constraints starts at a port" }

# Take the timer's worst slew at a pin in one corner, over rise and fall
proc pin_slew {name corner} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "the timer knows no pin [plain $name]" }
    with_output_to_variable text { report_slews -scenes $corner -digits 6 $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "unparsed slew report at [plain $name]: [string trim $text]"
    }
    expr {max($rise, $fall)}
}

proc pin_constant {name} {
    expr {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}}
}

# List every signal net with its driver and loads
# A net with no driver or no load has no load transition and is only counted.
set nets {}
set undriven 0
set unloaded {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set driver_inst ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set driver [iterm_name $iterm]
            set driver_inst [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [iterm_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] } else { lappend loads [$bterm getName] }
    }
    if {$driver eq ""} {
        incr undriven
        continue
    }
    set cell [expr {$driver_inst eq "" ? "port" : [[$driver_inst getMaster] getName]}]
    set entry [dict create net $net driver $driver inst $driver_inst cell $cell loads $loads]
    if {![llength $loads]} {
        lappend unloaded $entry
        continue
    }
    dict set nets [plain [$net getName]] $entry
}
puts "transition report: [dict size $nets] loaded nets, [llength $unloaded] driven nets without loads, $undriven without a driver"

# Find the FFT hop nets
# The hop leaves a stage 3 register, through repeaters only, for a stage 4 register: the input register where the
# stage has one, else the butterfly of its delay line. A net counts if it also lies in the cone of stage 4's D pins.
proc register_inst {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}
proc logic_inst {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL"}
}
set repeated {}
set queue {}
foreach inst [$block getInsts] {
    if {![string match u_fft.u_stage3.* [plain [$inst getName]]] || ![register_inst $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $repeated [$net getName]]} continue
    dict set repeated [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [reset_tree_kind [$iterm getInst]] ni {buffer inverter}} continue
        set output [reset_tree_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
}
set cone {}
set queue {}
foreach inst [$block getInsts] {
    if {![string match u_fft.u_stage4.* [plain [$inst getName]]] || ![register_inst $inst]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} { lappend queue [$data getNet] }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![logic_inst [$driver getInst]]} continue
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
set hop_nets {}
foreach name [dict keys $repeated] {
    if {[dict exists $cone $name]} { dict set hop_nets [plain $name] 1 }
}
if {![dict size $hop_nets]} {
    error "the FFT hop class is empty: no net runs from a u_fft.u_stage3 register to a u_fft.u_stage4 register"
}
puts "transition report: [dict size $hop_nets] FFT hop nets from stage 3 to stage 4"

# Walk the scan_en tree and the scan_mode buffers from their ports, through buffers and inverters
proc port_tree {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "the database has no $port port net" }
    set found {}
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        dict set found [plain [$net getName]] $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [reset_tree_kind [$iterm getInst]] ni {buffer inverter}} continue
            set output [reset_tree_output [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {$depth + 1}]] }
        }
    }
    return $found
}
set scan_tree [port_tree $block scan_en]
set mode_tree [port_tree $block scan_mode]
set scan_depth [tcl::mathfunc::max {*}[dict values $scan_tree]]
if {$scan_depth < 2} { error "scan_en reaches no buffer tree: [dict size $scan_tree] nets through buffers" }
if {[dict size $mode_tree] < 2} { error "scan_mode reaches no buffer" }
puts "transition report: scan_en tree of [dict size $scan_tree] nets in $scan_depth levels below the port,\
    scan_mode through [expr {[dict size $mode_tree] - 1}] buffered nets"

# Class each net, taking the first class that fits
lassign [reset_tree_root $block] reset_root
set classes {clock "reset tree" "scan_en tree" port "memory pin" "FFT hop" "other data"}
proc net_class {name entry} {
    global reset_root scan_tree hop_nets clock_source_nets
    set net [dict get $entry net]
    set inst [dict get $entry inst]
    if {[$net getSigType] eq "CLOCK" || [dict exists $clock_source_nets $name]} { return clock }
    if {$inst ne ""} {
        set driver_name [plain [$inst getName]]
        if {[regexp {^(clkbuf_|memory_clock_buffer_)} $driver_name] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            return clock
        }
        if {[string match reset_tree_buffer_* $driver_name]} { return "reset tree" }
    }
    if {[string match reset_tree_* $name] || $net eq $reset_root} { return "reset tree" }
    if {[dict exists $scan_tree $name]} { return "scan_en tree" }
    if {[llength [$net getBTerms]]} { return port }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return "memory pin" }
    }
    if {[dict exists $hop_nets $name]} { return "FFT hop" }
    return "other data"
}

# Time every load at both corners in the functional mode
# A net whose driver the timer holds at a constant carries no transition here, so it is timed again once the case
# analysis is removed. Every pin is also mapped to its net, to compare with the timer's own slew check.
set pin_nets {}
set constant {}
set count 0
foreach {name entry} $nets {
    dict set pin_nets [plain [dict get $entry driver]] $name
    foreach load [dict get $entry loads] { dict set pin_nets [plain $load] $name }
    dict set nets $name class [net_class $name $entry]
    if {[pin_constant [dict get $entry driver]]} {
        dict set constant $name 1
        continue
    }
    foreach corner {slow fast} {
        set worst -1.0
        set worst_pin ""
        foreach load [dict get $entry loads] {
            set slew [pin_slew $load $corner]
            if {$slew > $worst} { set worst $slew; set worst_pin $load }
        }
        dict set nets $name $corner [list $worst $worst_pin]
    }
    dict set nets $name driver_slow [pin_slew [dict get $entry driver] slow]
    dict set nets $name source functional
    if {[incr count] % 10000 == 0} { puts "transition report: $count nets timed" }
}
puts "transition report: [expr {[dict size $nets] - [dict size $constant]}] nets timed, [dict size $constant] held constant"

# Compare the nets over the limit with the timer's own slew check at the slow corner
# A net within a femtosecond of the limit may fall on either side of it, so it counts as agreeing. The timer leaves
# ideal clock nets out of its check, so before the tree is built the clock nets are compared with nothing.
with_output_to_variable text { report_check_types -max_slew -violators -scenes slow -digits 6 -no_line_splits }
set timer_nets {}
set timer_constant {}
set timer_lower {}
set timer_pins 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin check_limit slew slack]} {
        error "unparsed line of the timer's slew check: $line"
    }
    if {$check_limit > $limit + 1e-4} { error "the timer checks [plain $pin] against $check_limit ns, over $limit ns" }
    if {![dict exists $pin_nets $pin]} { error "the timer's slew check names $pin, which is on no loaded net" }
    set name [dict get $pin_nets $pin]
    if {[dict exists $constant $name]} {
        dict set timer_constant $name [list $pin $slew]
        continue
    }
    if {$check_limit < $limit - 1e-4} {
        dict lappend timer_lower $name [list $pin $check_limit $slew]
        if {$slew <= $limit} continue
    }
    dict set timer_nets $name 1
    incr timer_pins
}
set over {}
set unchecked 0
foreach {name entry} $nets {
    if {[dict exists $constant $name]} continue
    if {!$::clock_tree_built && [dict get $entry class] eq "clock"} {
        incr unchecked
        if {[dict exists $timer_nets $name]} { error "the timer's slew check lists ideal clock net $name" }
        continue
    }
    set slew [expr {max([lindex [dict get $entry slow] 0], [dict get $entry driver_slow])}]
    if {abs($slew - $limit) < 1e-6} continue
    if {$slew > $limit} { dict set over $name 1 }
    if {$slew > $limit && ![dict exists $timer_nets $name]} {
        error "net $name is over the limit, but the timer's slew check does not list it"
    }
    if {$slew < $limit && [dict exists $timer_nets $name]} {
        error "the timer's slew check lists net $name, which the scan finds within the limit"
    }
}
puts "transition report: the timer's slew check lists $timer_pins pins on [dict size $timer_nets] nets, as the scan finds"
if {[dict size $timer_constant]} {
    puts "transition report: it also lists [dict size $timer_constant] nets held constant, such as\
        [lindex [dict keys $timer_constant] 0] at [lindex [dict values $timer_constant] 0]"
}

# Measure each net's length, from its routed wires where the database has them
set routed 0
foreach {name entry} $nets {
    if {[[dict get $entry net] getWire] ne "NULL"} { incr routed }
}
set length_kind [expr {$routed ? "routed wire" : "half-perimeter of the pins"}]
set wireless 0
foreach {name entry} $nets {
    set net [dict get $entry net]
    if {$routed} {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr wireless
            set length 0.0
        } else {
            set length [ord::dbu_to_microns [$wire getLength]]
        }
    } else {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [iterm_place $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    dict set nets $name length $length
}
puts "transition report: lengths from the $length_kind, $wireless loaded nets without a wire"

# Find the worst pins of the functional mode by corner and kind
set worst_rows {}
foreach corner {slow fast} {
    foreach kind {clock data} {
        set best {}
        foreach {name entry} $nets {
            if {[dict exists $constant $name]} continue
            if {($kind eq "clock") != ([dict get $entry class] eq "clock")} continue
            lassign [dict get $entry $corner] slew pin
            if {$best eq "" || $slew > [lindex $best 0]} { set best [list $slew $pin $name] }
        }
        if {$best eq ""} { error "no timed $kind net at the $corner corner" }
        lappend worst_rows [list $corner $kind {*}$best]
    }
}

# Remove the case analysis on scan_en, scan_mode and the spare gates' GATE pins
# The tie cells keep their outputs constant, which no constraint sets, so the tie nets stay untimed.
puts "transition report: removing the case analysis on scan_en, scan_mode and the spare gates"
unset_case_analysis [get_ports {scan_en scan_mode}]
set spare_gate_pins [get_pins -quiet spare_gate_*/GATE]
if {![llength $spare_gate_pins]} { error "the database has no spare gate GATE pin" }
unset_case_analysis $spare_gate_pins

# Time the nets that the case analysis held, and sort the rest by what holds them
set released {}
set tie_held {}
set logic_held {}
foreach name [dict keys $constant] {
    set entry [dict get $nets $name]
    if {![pin_constant [dict get $entry driver]]} {
        foreach corner {slow fast} {
            set worst -1.0
            set worst_pin ""
            foreach load [dict get $entry loads] {
                set slew [pin_slew $load $corner]
                if {$slew > $worst} { set worst $slew; set worst_pin $load }
            }
            dict set nets $name $corner [list $worst $worst_pin]
        }
        dict set nets $name source "case analysis removed"
        dict set released $name 1
    } elseif {[dict get $entry inst] ne "" && [reset_tree_kind [dict get $entry inst]] eq "constant"} {
        dict set tie_held $name 1
    } else {
        dict set logic_held $name 1
    }
}
foreach name [concat [dict keys $scan_tree] [dict keys $mode_tree]] {
    if {![dict exists $nets $name]} { error "net $name of the scan ports' trees has no loads" }
    if {[dict exists $constant $name] && ![dict exists $released $name]} { error "net $name stays constant without the case analysis" }
}
puts "transition report: [dict size $released] nets timed without the case analysis, [dict size $tie_held] held by tie\
    cells, [dict size $logic_held] held through logic"

# Read the tie cells' output devices and the reference inverter's transition tables
# The Liberty gives tie cells no timing at all, so a tie's drive is taken from the kit's transistor netlist. Its output
# device is a single transistor held fully on, like the matching device of sg13g2_inv_1 with its input switched at the
# fastest slew of the table. The tie then drives a load C as the inverter drives C times the ratio of their widths.
set reference_cell sg13g2_inv_1
set spice_file $kit/sg13g2_stdcell/spice/sg13g2_stdcell.spice
if {![file isfile $spice_file]} { error "no transistor netlist $spice_file" }
set stream [open $spice_file]
set spice [read $stream]
close $stream
proc output_width {spice cell pin type} {
    set start [string first ".subckt $cell " $spice]
    set end [string first ".ends" $spice $start]
    if {$start < 0 || $end < 0} { error "no subcircuit $cell in the transistor netlist" }
    set widths {}
    foreach line [split [string range $spice $start $end] \n] {
        set pattern {^X\S+\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s+sg13_lv_(nmos|pmos)\s+(?:.*\s)?w=([0-9.]+)([nu])}
        if {![regexp $pattern $line -> drain source kind width scale]} continue
        if {$kind ne $type || ($drain ne $pin && $source ne $pin)} continue
        lappend widths [expr {$width * ($scale eq "u" ? 1000.0 : 1.0)}]
    }
    if {[llength $widths] != 1} { error "$cell has [llength $widths] $type devices on $pin in the transistor netlist, not one" }
    lindex $widths 0
}
set liberty [lindex [liberty_files slow] 0]
set stream [open $liberty]
set library [read $stream]
close $stream
if {![regexp {time_unit : "1ns"} $library] || ![regexp {capacitive_load_unit \(1,pf\)} $library]} {
    error "[file tail $liberty] is not in ns and pF"
}
proc liberty_cell {library cell} {
    set start [string first "cell ($cell)" $library]
    if {$start < 0} { error "no cell $cell in the slow Liberty" }
    set end [string first "cell (" $library [expr {$start + 1}]]
    string range $library $start [expr {$end < 0 ? "end" : $end - 1}]
}
proc transition_table {library cell kind} {
    set text [liberty_cell $library $cell]
    set pattern "${kind}_transition \\((\\w+)\\) .\\s*index_1 \\(\"(\[^\"\]+)\"\\);\\s*index_2 \\(\"(\[^\"\]+)\"\\);\\s*values \\((\[^)\]+)\\)"
    if {![regexp $pattern $text -> template slews loads values]} { error "no ${kind}_transition table of $cell in the slow Liberty" }
    if {![regexp "lu_table_template \\($template\\) .\\s*variable_1 : input_net_transition;\\s*variable_2 : total_output_net_capacitance;" $library]} {
        error "the table template $template of $cell does not take input slew and load capacitance"
    }
    set slews [lmap value [split $slews ,] { string trim $value }]
    set loads [lmap value [split $loads ,] { string trim $value }]
    set first [lindex [regexp -all -inline {"[^"]+"} $values] 0]
    set row [lmap value [split [string trim $first \"] ,] { string trim $value }]
    foreach value [concat [lindex $slews 0] $loads $row] {
        if {![string is double -strict $value]} { error "the ${kind}_transition table of $cell is unparsed at '$value'" }
    }
    if {[llength $row] != [llength $loads]} { error "the ${kind}_transition table of $cell is unparsed" }
    list [lindex $slews 0] $loads $row
}
proc table_value {loads row load} {
    set last [expr {[llength $loads] - 1}]
    if {$load > [lindex $loads $last]} { error "a tie load of $load pF lies beyond the inverter's table" }
    for {set i 1} {$i < $last && $load > [lindex $loads $i]} {incr i} {}
    set x0 [lindex $loads [expr {$i - 1}]]
    set x1 [lindex $loads $i]
    set y0 [lindex $row [expr {$i - 1}]]
    set y1 [lindex $row $i]
    expr {$y0 + ($y1 - $y0) * (max($load, $x0) - $x0) / ($x1 - $x0)}
}
set tie_drives {}
foreach {cell pin type kind} {sg13g2_tielo L_LO nmos fall sg13g2_tiehi L_HI pmos rise} {
    if {[regexp {timing\s*\(} [liberty_cell $library $cell]]} { error "the slow Liberty gives $cell timing, which the estimate leaves aside" }
    set ratio [expr {[output_width $spice $reference_cell Y $type] / [output_width $spice $cell $pin $type]}]
    lassign [transition_table $library $reference_cell $kind] input_slew loads row
    dict set tie_drives $cell [list $ratio $loads $row $kind $input_slew]
    puts [format "transition report: %s drives as %s with its load scaled by %.3f, %s table at %s ns" \
        $cell $reference_cell $ratio $kind $input_slew]
}

# Estimate each tie net's transition
# The estimate adds the wire's own degradation that the timer gives at the worst load, where the driver's slew is 0.
proc net_capacitance {name} {
    with_output_to_variable text { report_net -scene slow -digits 5 $name }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "unparsed net report of $name: [string trim $text]"
    }
    expr {$high eq "" ? $low : $high}
}
set tie_rows {}
set tie_timer {}
set tie_switching 0
foreach entry [concat [lmap name [dict keys $tie_held] { dict get $nets $name }] [lmap entry $unloaded {
        expr {[dict get $entry inst] ne "" && [reset_tree_kind [dict get $entry inst]] eq "constant" ? $entry : [continue]}
    }]] {
    set net [dict get $entry net]
    set name [plain [$net getName]]
    set cell [dict get $entry cell]
    if {![dict exists $tie_drives $cell]} { error "tie cell $cell of $name has no known drive" }
    lassign [dict get $tie_drives $cell] ratio loads row
    set capacitance [net_capacitance [$net getName]]
    set drive [table_value $loads $row [expr {$capacitance * $ratio}]]
    set wire 0.0
    set worst_pin [dict get $entry driver]
    foreach load [dict get $entry loads] {
        set slew [pin_slew $load slow]
        if {$slew > $wire} { set wire $slew; set worst_pin $load }
    }
    dict incr tie_timer [format %.4f [pin_slew [dict get $entry driver] slow]]
    if {![pin_constant [dict get $entry driver]]} { incr tie_switching }
    set inst [plain [[dict get $entry inst] getName]]
    set group [expr {[string match spare_gate_* $inst] ? "spare gate" : [string match spare_* $inst] ? "spare island" : "other"}]
    set estimate [expr {$drive + $wire}]
    lappend tie_rows [list $name $group $cell $inst [llength [dict get $entry loads]] $capacitance $drive $wire $estimate $worst_pin]
    if {[dict exists $nets $name]} {
        dict set nets $name slow [list $estimate $worst_pin]
        dict set nets $name source "tie estimate"
    }
}
foreach group {"spare gate" "spare island"} {
    if {![llength [lsearch -all -index 1 $tie_rows $group]]} { error "no $group tie net found" }
}
puts "transition report: [llength $tie_rows] tie nets estimated"

# Collect the report's lines
set report {}
proc line {args} {
    global report
    lappend report {*}$args
}
proc section {title} {
    puts "transition report: $title"
    line "" "== $title"
}
proc csv {file header rows} {
    set stream [open $file w]
    puts $stream [join $header ,]
    foreach row $rows { puts $stream [join $row ,] }
    close $stream
}
proc miss {text} {
    global misses
    lappend misses "transition report: $text"
}
proc ns {value} { format %.3f $value }
proc driver_of {entry} {
    if {[dict get $entry inst] eq ""} { return "port [plain [dict get $entry driver]]" }
    plain [[dict get $entry inst] getName]
}

line "Transition report of $database" \
    "top $design, period $::env(PERIOD) ns, wires $wires, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]" \
    "limit $limit ns at the slow corner, from $limit_source"

# Report the worst pins
section "1 Worst transition, functional mode"
line [format "%-6s %-6s %10s  %-44s %s" corner nets "worst (ns)" pin net]
foreach row $worst_rows {
    lassign $row corner kind slew pin name
    line [format "%-6s %-6s %10s  %-44s %s" $corner $kind [ns $slew] [plain $pin] $name]
}
line "Clock nets are those of sig type CLOCK, the clock port's and those driven by a clock tree buffer or clock gate." \
    "[dict size $constant] nets are held constant in this mode and are timed in section 4 or estimated in section 5."
csv $out/worst.csv {corner kind worst_ns pin net} [lmap row $worst_rows {
    lassign $row corner kind slew pin name
    list $corner $kind [ns $slew] [plain $pin] $name
}]

# Count the nets over the limit by class
section "2 Nets over $limit ns at the slow corner, by class"
set class_rows {}
set over_rows {}
foreach class $classes {
    set members 0
    set count 0
    set worst ""
    foreach {name entry} $nets {
        if {[dict get $entry class] ne $class || ![dict exists $entry slow] || [dict get $entry source] eq "tie estimate"} continue
        incr members
        lassign [dict get $entry slow] slew pin
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $name] }
        if {$slew <= $limit} continue
        incr count
        lappend over_rows [list $name $class [dict get $entry source] $slew [plain $pin] [driver_of $entry] \
            [dict get $entry cell] [llength [dict get $entry loads]] [dict get $entry length]]
    }
    if {$members == 0} { error "the class $class holds no timed net" }
    lappend class_rows [list $class $members $count {*}$worst]
}
line [format "%-13s %7s %6s %10s  %s" class nets over "worst (ns)" "worst net"]
foreach row $class_rows {
    lassign $row class members count slew name
    line [format "%-13s %7d %6d %10s  %s" $class $members $count [ns $slew] $name]
}
line [format "%-13s %7d %6d" all [tcl::mathop::+ {*}[lmap row $class_rows { lindex $row 1 }]] [llength $over_rows]]
line "A net takes the first class in this order that fits. A net is over the limit when its worst load is. The" \
    "timer's own slew check lists $timer_pins pins on the same [dict size $timer_nets] functional nets. The scan_en tree" \
    "is timed without the case analysis (section 4), and the [dict size $tie_held] tie nets are left to section 5."
if {$unchecked} {
    line "The clocks are ideal, so the timer's check leaves out the $unchecked clock nets, whose figures are the scan's alone."
}
if {[dict size $timer_constant]} {
    line "It also lists [dict size $timer_constant] nets that the case analysis holds, on the wire's own degradation alone."
}
if {[dict size $timer_lower]} {
    set lower [lsort -real -decreasing -index 2 [concat {*}[dict values $timer_lower]]]
    lassign [lindex $lower 0] pin check_limit slew
    line "It holds [llength $lower] pins on [dict size $timer_lower] nets to a lower limit of their own Liberty, and finds them over it," \
        "worst [ns $slew] ns against [ns $check_limit] ns at [plain $pin]."
}
set over_rows [lsort -real -decreasing -index 3 $over_rows]
if {[llength $over_rows]} {
    line "" "Ten worst nets over the limit" \
        [format "%-26s %-13s %8s  %-28s %-16s %6s %9s  %s" net class "slow" driver cell fanout "length" timing]
    line [format "%-26s %-13s %8s  %-28s %-16s %6s %9s" "" "" "(ns)" "" "" "" "(um)"]
    foreach row [lrange $over_rows 0 9] {
        lassign $row name class source slew pin driver cell fanout length
        line [format "%-26s %-13s %8s  %-28s %-16s %6d %9.1f  %s" $name $class [ns $slew] $driver $cell $fanout $length $source]
    }
}
csv $out/classes.csv {class nets over worst_ns worst_net} [lmap row $class_rows {
    lassign $row class members count slew name
    list $class $members $count [ns $slew] $name
}]
csv $out/over_limit.csv {net class timing slow_ns pin driver cell fanout length_um} [lmap row $over_rows {
    lassign $row name class source slew pin driver cell fanout length
    list $name $class $source [ns $slew] $pin $driver $cell $fanout [format %.1f $length]
}]

# List the longest nets
section "3 Ten longest nets, $length_kind"
set longest [lrange [lsort -real -decreasing -index 1 [lmap {name entry} $nets { list $name [dict get $entry length] }]] 0 9]
if {[llength $longest] < 10} { error "the database has fewer than ten loaded nets" }
set long_rows {}
foreach item $longest {
    set name [lindex $item 0]
    set entry [dict get $nets $name]
    if {![dict exists $entry slow]} { error "no transition for $name, one of the ten longest nets" }
    lappend long_rows [list $name [dict get $entry length] [driver_of $entry] [dict get $entry cell] \
        [llength [dict get $entry loads]] [lindex [dict get $entry slow] 0] [dict get $entry source]]
}
line [format "%-34s %9s %-34s %-16s %6s %8s  %s" net "length" driver cell fanout "slow" timing]
line [format "%-34s %9s %-34s %-16s %6s %8s" "" "(um)" "" "" "" "(ns)"]
foreach row $long_rows {
    lassign $row name length driver cell fanout slew source
    line [format "%-34s %9.1f %-34s %-16s %6d %8s  %s" $name $length $driver $cell $fanout [ns $slew] $source]
}
csv $out/longest.csv {rank net length_um driver cell fanout slow_ns timing} [lmap row $long_rows {
    lassign $row name length driver cell fanout slew source
    list [incr rank] $name [format %.1f $length] $driver $cell $fanout [ns $slew] $source
}]

# Report the scan ports' trees without the case analysis
section "4 scan_en tree and scan_mode buffers without case analysis, slow corner"
set tree_rows {}
line [format "%-9s %5s %5s  %-30s %7s %10s  %s" tree level nets cells fanout "worst (ns)" pin]
foreach {tree nets_of} [list scan_en $scan_tree scan_mode $mode_tree] {
    set depth [tcl::mathfunc::max {*}[dict values $nets_of]]
    set tree_worst ""
    for {set level 0} {$level <= $depth} {incr level} {
        set members [lmap {name at} $nets_of { expr {$at == $level ? $name : [continue]} }]
        set cells {}
        set fanouts {}
        set worst ""
        foreach name $members {
            set entry [dict get $nets $name]
            dict incr cells [dict get $entry cell]
            lappend fanouts [llength [dict get $entry loads]]
            lassign [dict get $entry slow] slew pin
            if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $pin] }
            lappend tree_rows [list $tree $level $name [driver_of $entry] [dict get $entry cell] \
                [llength [dict get $entry loads]] [ns $slew] [plain $pin]]
        }
        lassign $worst slew pin
        line [format "%-9s %5d %5d  %-30s %7s %10s  %s" $tree $level [llength $members] \
            [join [lmap {cell number} $cells { format "%d %s" $number $cell }] ", "] \
            "[tcl::mathfunc::min {*}$fanouts]-[tcl::mathfunc::max {*}$fanouts]" [ns $slew] [plain $pin]]
        if {$tree_worst eq "" || $slew > [lindex $tree_worst 0]} { set tree_worst $worst }
        if {$slew > $limit} { miss "$tree tree level $level is over the limit: [ns $slew] ns at [plain $pin]" }
    }
    line [format "%-9s worst %s ns at %s" $tree [ns [lindex $tree_worst 0]] [plain [lindex $tree_worst 1]]]
}
set cone_worst ""
set cone_count 0
set cone_over 0
foreach name [dict keys $released] {
    if {[dict exists $scan_tree $name] || [dict exists $mode_tree $name]} continue
    incr cone_count
    lassign [dict get $nets $name slow] slew pin
    if {$cone_worst eq "" || $slew > [lindex $cone_worst 0]} { set cone_worst [list $slew $pin $name] }
    if {$slew > $limit} { incr cone_over }
}
line "Level 0 is the port's net, and each level below it is driven by the buffers or inverters that the level above feeds."
if {$cone_count} {
    line "Beyond these levels $cone_count more nets were held by the case analysis, worst [ns [lindex $cone_worst 0]] ns at\
        [plain [lindex $cone_worst 1]] (net [lindex $cone_worst 2])."
    if {$cone_over} {
        miss "$cone_over nets beyond the scan ports' trees, held by the case analysis, are over the limit, worst\
            [ns [lindex $cone_worst 0]] ns on [lindex $cone_worst 2]"
    }
} else {
    line "Beyond these levels no net was held by the case analysis."
}
csv $out/scan_trees.csv {tree level net driver cell fanout slow_ns pin} $tree_rows

# Report the tie nets
section "5 Tie nets, slow corner"
set constant_ties [expr {$tie_switching == 0 && [dict size $tie_timer] == 1 && [dict exists $tie_timer 0.0000]}]
if {$constant_ties} {
    line "The timer holds every tie output at its constant, with or without the case analysis, and gives it no" \
        "transition: 0.000 ns at all [llength $tie_rows] tie drivers. The figures below are therefore estimates."
} else {
    line "The timer gives these slews at the [llength $tie_rows] tie drivers: [join [lmap {slew number} $tie_timer { format "%d at %s ns" $number $slew }] {, }]." \
        "The figures below are estimates all the same."
}
line "The Liberty has no timing for tie cells, so each tie is taken to drive as $reference_cell, whose output device" \
    "of the same type it matches in the kit's transistor netlist, with the load scaled by the ratio of their widths:"
dict for {cell drive} $tie_drives {
    lassign $drive ratio - - kind input_slew
    line [format "  %s: load times %.3f, %s_transition of %s at an input slew of %s ns" $cell $ratio $kind $reference_cell $input_slew]
}
line "Each estimate adds the wire's degradation that the timer gives at the worst load with the driver's slew at 0."
line "" [format "%-13s %5s %5s  %-22s %-13s %5s %9s %7s %7s %9s" group nets over "worst net" cell loads "load" drive wire estimate]
line [format "%-13s %5s %5s  %-22s %-13s %5s %9s %7s %7s %9s" "" "" "" "" "" "" "(pF)" "(ns)" "(ns)" "(ns)"]
foreach group {"spare gate" "spare island" other} {
    set rows [lsearch -all -inline -index 1 $tie_rows $group]
    if {![llength $rows]} continue
    set count [llength [lmap row $rows { expr {[lindex $row 8] > $limit ? 1 : [continue]} }]]
    lassign [lindex [lsort -real -decreasing -index 8 $rows] 0] name - cell inst fanout capacitance drive wire estimate
    if {$count} {
        miss "$count $group tie nets are over the limit, worst an estimated [ns $estimate] ns on $name (tie $inst)"
    }
    line [format "%-13s %5d %5d  %-22s %-13s %5d %9.4f %7s %7s %9s" $group [llength $rows] $count $name $cell $fanout \
        $capacitance [ns $drive] [ns $wire] [ns $estimate]]
}
line "The spare gates' tie-high nets are left for an ECO and have no load, so their figure is the drive into the wire."
if {[dict size $logic_held]} {
    miss "[dict size $logic_held] nets are held constant through logic and have no figure, such as [lindex [dict keys $logic_held] 0]"
}
csv $out/ties.csv {net group cell tie fanout capacitance_pf drive_ns wire_ns estimate_ns pin} [lmap row $tie_rows {
    lassign $row name group cell inst fanout capacitance drive wire estimate pin
    list $name $group $cell $inst $fanout [format %.5f $capacitance] [format %.4f $drive] [format %.4f $wire] \
        [format %.4f $estimate] [plain $pin]
}]

# Write the report
section "6 Findings"
if {[llength $misses]} {
    foreach text $misses { line "MISS  [string range $text [string length "transition report: "] end]" }
} else {
    line "Every net of the scan ports' trees and every tie net is within $limit ns."
}
set stream [open $out/transition.rpt w]
puts $stream [join $report \n]
close $stream
foreach text $report { if {$text ne ""} { puts "transition report: $text" } }
puts "transition report: written to $out"
