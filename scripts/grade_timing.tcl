# Grade timing by unit and path class

if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) [file normalize build/flow] }
source flow/settings.tcl
set script [file normalize [info script]]

# Read the run's settings
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "grade timing: $name is not set" }
    string trim $::env($name)
}
set database [setting GRADE_DB]
set clocks [setting GRADE_CLOCKS]
set period [setting PERIOD]
set out [setting GRADE_OUT]
set spef [expr {[info exists ::env(GRADE_SPEF)] ? [string trim $::env(GRADE_SPEF)] : ""}]
set session [expr {[info exists ::env(GRADE_SESSION)] ? $::env(GRADE_SESSION) : "setup"}]
if {![file isfile $database]} { error "grade timing: GRADE_DB $database does not exist" }
if {$clocks ni {ideal propagated}} { error "grade timing: GRADE_CLOCKS is $clocks, neither ideal nor propagated" }
if {![string is double -strict $period] || $period <= 0} { error "grade timing: PERIOD $period is no period in ns" }
if {![file isdirectory [file dirname $out]]} { error "grade timing: the folder of GRADE_OUT $out does not exist" }
if {$session ni {setup hold}} { error "grade timing: GRADE_SESSION is $session, neither setup nor hold" }
if {$spef ne ""} {
    foreach corner {slow fast} {
        if {![file isfile ${spef}_$corner.spef]} {
            error "grade timing: GRADE_SPEF names ${spef}_$corner.spef, which does not exist"
        }
    }
}
if {$session eq "setup"} { file delete $out }
set corner [dict get {setup slow hold fast} $session]
set delay [dict get {setup max hold min} $session]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Load the database at one corner
# Sign-off times one corner a session, and the port budgets' reference register is chosen over every corner loaded,
# so setup and hold are read in sessions of their own.
puts "grade timing: $session at the $corner corner of $database"
define_corners $corner
foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
read_db $database
set block [ord::get_db_block]

# Check the clocks against the tree
set tree_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} { incr tree_nets }
}
if {$clocks eq "propagated" && $tree_nets == 0} {
    error "grade timing: GRADE_CLOCKS is propagated, but $database has no clock tree"
}
if {$clocks eq "ideal" && $tree_nets > 0} {
    puts "grade timing: $database has $tree_nets driven clock nets, which ideal clocks ignore"
}

# Load the wires, then the constraints
# The wires come first because the constraints take the port budgets' reference register from the clock arrivals at
# the time they are read.
source $platform/setRC.tcl
if {$spef eq ""} {
    estimate_parasitics -placement
    set wires "estimated from placement"
} else {
    read_corner_parasitics [dict create $corner [list func $corner]] [dict create $corner ${spef}_$corner.spef]
    set wires "from [file tail ${spef}_$corner.spef]"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_constraints

# Name the macros, clock gates and registers
proc plain {name} { string map {\\ {}} $name }
set macro [find_macros $block]
set macro_names {}
dict for {role inst} $macro { dict set macro_names [plain [$inst getName]] $role }
set gates {}
set register_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $gate_masters} {
        lappend gates $inst
    } elseif {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        dict set register_names [plain [$inst getName]] 1
    }
}
puts "grade timing: [dict size $macro_names] macros, [llength $gates] clock gates, [dict size $register_names] registers"

# Name the unit of an endpoint, its instance cut to two levels of hierarchy
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return "(ports)" }
    set levels [lrange [split [get_full_name [$pin instance]] .] 0 end-1]
    if {![llength $levels]} { return "(top level)" }
    join [lrange $levels 0 1] .
}

# Class a path by its start and end
proc class_of {start end} {
    global macro_names gate_masters
    if {![$start is_top_level_port] && [dict exists $macro_names [get_full_name [$start instance]]]} { return "memory read" }
    if {![$end is_top_level_port] && [get_property [$end instance] ref_name] in $gate_masters
        && [get_property $end lib_pin_name] eq "GATE"} { return "clock gate enable" }
    if {[$start is_top_level_port]} { return "input port" }
    if {[$end is_top_level_port]} { return "output port" }
    return register
}

# List the worst path of every timed endpoint as {name slack unit class pin}, worst first
proc endpoint_table {delay} {
    set limit 1000000
    set ends [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1]
    if {[llength $ends] == 0 || [llength $ends] >= $limit} { error "grade timing: found [llength $ends] $delay path ends" }
    set found {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} continue
        dict set found $name [list $slack [unit_of $pin] [class_of [get_property $end startpoint] $pin] $pin]
    }

    # Check that the endpoints left out have no path, such as memory outputs that drive nothing
    foreach pin [sta::endpoints] {
        if {[dict exists $found [get_full_name $pin]]} continue
        set slack [get_property $pin slack_$delay]
        if {[string is double -strict $slack] && abs($slack) < 1e9} {
            error "grade timing: [get_full_name $pin] has a $delay slack of $slack ns but no path end"
        }
    }
    lsort -real -index 1 [lmap {name row} $found { list $name {*}$row }]
}

# Sum up a table's slack and check it against the timer's own figures
proc slack_summary {table delay} {
    set failing 0
    set total 0.0
    foreach row $table {
        set slack [lindex $row 1]
        if {$slack < 0} { incr failing; set total [expr {$total + $slack}] }
    }
    set worst [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    set violations [sta::endpoint_violation_count $delay]
    if {$failing != $violations} {
        error "grade timing: the endpoint table has $failing failing $delay endpoints, the timer $violations"
    }
    if {abs([lindex $table 0 1] - $worst) > 0.001} {
        error "grade timing: the endpoint table's worst $delay slack is [lindex $table 0 1] ns, the timer's $worst ns"
    }
    if {abs($total - $tns) > 0.001 + 1e-6 * $failing} {
        error "grade timing: the endpoint table's $delay TNS is $total ns, the timer's $tns ns"
    }
    list $worst $tns $failing
}

# Tabulate the failing endpoints by unit
proc unit_lines {table} {
    set units {}
    foreach row $table {
        lassign $row name slack unit
        if {$slack >= 0} break
        if {![dict exists $units $unit]} { dict set units $unit [list 0 $slack] }
        dict set units $unit [list [expr {[lindex [dict get $units $unit] 0] + 1}] [lindex [dict get $units $unit] 1]]
    }
    if {![dict size $units]} { return [list "no failing endpoints"] }
    set lines [list [format "%-36s %8s %12s" unit failing "worst (ns)"]]
    foreach unit [lsort -real -index 2 [lmap {unit figures} $units { list $unit {*}$figures }]] {
        lappend lines [format "%-36s %8d %12.3f" {*}$unit]
    }
    return $lines
}

# Collect the report's lines
set report {}
proc line {args} {
    global report
    lappend report {*}$args
}
proc section {title} {
    puts "grade timing: $title"
    line "" "== $title"
}

# Write the hold figures for the setup session to take in
if {$session eq "hold"} {
    set part [setting GRADE_PART]
    section "7 Hold, fast corner, functional mode"
    set table [endpoint_table min]
    lassign [slack_summary $table min] worst tns failing
    line "wires $wires, clocks $clocks"
    line [format "WNS %.3f ns, TNS %.3f ns, failing endpoints %d of %d" $worst $tns $failing [llength $table]]
    line "" {*}[unit_lines $table]
    set stream [open $part w]
    puts $stream [join $report \n]
    close $stream
    puts "grade timing: hold written to $part"
    exit
}

line "Grade timing of $database" \
    "period $period ns, clocks $clocks, wires [expr {$spef eq "" ? "estimated from placement" : "from $spef (slow and fast)"}]" \
    "setup read at the slow corner and hold at the fast corner, each in a session of its own"

# Count the setup endpoints
section "1 Setup, slow corner, functional mode"
set table [endpoint_table max]
lassign [slack_summary $table max] worst tns failing
set near_limit [expr {0.05 * $period}]
set near 0
foreach row $table {
    set slack [lindex $row 1]
    if {$slack >= 0 && $slack < $near_limit} { incr near }
}
line "wires $wires, clocks $clocks"
line [format "WNS %.3f ns, TNS %.3f ns, failing endpoints %d of %d" $worst $tns $failing [llength $table]]
line [format "endpoints met by less than %.3f ns (5%% of the period): %d" $near_limit $near]
line "" {*}[unit_lines $table]

# Count setup by path class
section "2 Setup by path class, slow corner"
line "Each endpoint is classed by its worst path, which takes the first class in this order that fits."
line [format "%-20s %10s %8s %12s" class endpoints failing "worst (ns)"]
foreach class {"memory read" "clock gate enable" "input port" "output port" register} {
    set rows [lsearch -all -inline -exact -index 3 $table $class]
    set count 0
    foreach row $rows { if {[lindex $row 1] < 0} { incr count } }
    if {[llength $rows]} {
        line [format "%-20s %10d %8d %12.3f" $class [llength $rows] $count [lindex $rows 0 1]]
    } else {
        line [format "%-20s %10d %8d %12s" $class 0 0 -]
    }
}

# Print the five worst setup paths
section "3 Five worst setup paths, slow corner"
set rank 0
foreach row [lrange $table 0 4] {
    lassign $row name slack unit class pin
    incr rank
    line "" [format "path %d: %s, unit %s, class %s, slack %.3f ns" $rank $name $unit $class $slack]
    with_output_to_variable text {
        report_checks -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} { error "grade timing: no path printed to $name" }
    line [string trimright $text]
}

# Measure the paths from report_ready
section "4 report_ready to registers, slow corner"
set ready [get_ports report_ready]
set reached 0
set others {}
set worst_end ""
foreach end [find_timing_paths -from $ready -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port] || ![dict exists $register_names [get_full_name [$pin instance]]]} {
        dict lappend others [class_of [get_property $end startpoint] $pin] [list [get_full_name $pin] [get_property $end slack]]
        continue
    }
    incr reached
    if {$worst_end eq "" || [get_property $end slack] < [get_property $worst_end slack]} { set worst_end $end }
}
if {$worst_end eq ""} { error "grade timing: report_ready reaches no register" }
set points [get_property $worst_end points]
set first [lindex $points 0]
if {[get_full_name [get_property $first pin]] ne "report_ready"} { error "grade timing: the report_ready path does not start at the port" }
set port_arrival [get_property $first arrival]
set end_arrival [get_property [lindex $points end] arrival]
set end_pin [get_property $worst_end endpoint]
line "worst register endpoint [get_full_name $end_pin]"
line [format "arrival at the port %.3f ns, at the D pin %.3f ns, delay inside the block %.3f ns" \
    $port_arrival $end_arrival [expr {$end_arrival - $port_arrival}]]
line [format "setup time of the end flop %.3f ns, slack %.3f ns" [expr {[$worst_end margin] * 1e9}] [get_property $worst_end slack]]
line "register endpoints reached: $reached"
dict for {class ends} $others {
    set ends [lsort -real -index 1 $ends]
    line [format "also reached: %d %s endpoints, worst %s at %.3f ns" [llength $ends] $class {*}[lindex $ends 0]]
}
with_output_to_variable text {
    report_checks -from $ready -to $end_pin -path_delay max -format full_clock -fields {slew cap fanout} -digits 3
}
if {![regexp {slack \((MET|VIOLATED)\)} $text]} { error "grade timing: no path printed from report_ready" }
line "" [string trimright $text]

# Measure the memory clock lead
section "5 Macro clock lead, slow corner"
set memory_clocks [memory_clock_pins $macro]
if {$clocks eq "ideal"} {
    line "Clocks are ideal, so the lead of the macro clocks is not defined and no figures are given."
} else {
    set mean [register_clock_mean clk slow]
    line [format "mean register clock arrival %.3f ns (a positive lead means the macro clock arrives first)" $mean]
    line [format "%-10s %-6s %-45s %12s %10s" memory pin instance "arrival (ns)" "lead (ns)"]
    dict for {role pins} $memory_clocks {
        foreach pin $pins {
            set iterm [lindex $pin 0]
            set arrival [pin_arrival [iterm_name $iterm] slow]
            if {$arrival eq ""} { error "grade timing: no clock arrives at [iterm_name $iterm]" }
            line [format "%-10s %-6s %-45s %12.3f %10.3f" $role [[$iterm getMTerm] getName] [plain [[$iterm getInst] getName]] \
                $arrival [expr {$mean - $arrival}]]
        }
    }
}

# Measure the clock gate lead
# Each gate's clock is followed through buffers to the registers it reaches. A lead here is time that the enable
# path loses, since the enable is launched by the registers and captured at the gate's earlier clock.
section "6 Clock gate lead, slow corner"
if {$clocks eq "ideal"} {
    line "Clocks are ideal, so the lead of the clock gates is not defined and no figures are given."
} else {
    set rows {}
    set strays 0
    set spare_gates 0
    foreach gate $gates {
        set name [iterm_name [$gate findITerm CLK]]
        set arrival [pin_arrival $name slow]
        if {$arrival eq ""} { error "grade timing: no clock arrives at $name" }
        set queue [list [[$gate findITerm GCLK] getNet]]
        set sum 0.0
        set count 0
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match sg13g2_buf_* [$master getName]]} {
                    lappend queue [[$inst findITerm X] getNet]
                } elseif {[dict exists $register_names [plain [$inst getName]]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set register_arrival [pin_arrival [iterm_name $iterm] slow]
                    if {$register_arrival eq ""} { error "grade timing: no clock arrives at [iterm_name $iterm]" }
                    set sum [expr {$sum + $register_arrival}]
                    incr count
                } else {
                    incr strays
                }
            }
        }
        set enable [get_property [sta::find_pin [iterm_name [$gate findITerm GATE]]] slack_max]
        set tie [[$gate findITerm GATE] getNet]
        if {$tie ne "NULL" && [set tie [$tie getFirstOutput]] ne "NULL"} { set tie [[[$tie getInst] getMaster] getName] }
        if {[string match spare_gate_* [plain [$gate getName]]] && $tie eq $spare_tie_cell
            && (![string is double -strict $enable] || abs($enable) >= 1e9)} {
            incr spare_gates
            continue
        }
        if {![string is double -strict $enable] || abs($enable) >= 1e9} {
            error "grade timing: the enable of [plain [$gate getName]] has no setup slack"
        }
        if {$count == 0} {
            lappend rows [list [plain [$gate getName]] $arrival "" "" 0 $enable]
        } else {
            set mean [expr {$sum / $count}]
            lappend rows [list [plain [$gate getName]] $arrival $mean [expr {$mean - $arrival}] $count $enable]
        }
    }
    if {![llength $rows]} { error "grade timing: no clock gate found" }
    set width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 0] }]]
    line [format "%-*s %9s %9s %9s %9s %11s" $width gate "clock" "registers" "lead" "registers" "enable"]
    line [format "%-*s %9s %9s %9s %9s %11s" $width "" "(ns)" "mean (ns)" "(ns)" "" "slack (ns)"]
    set leads {}
    foreach row [lsort -real -index 5 $rows] {
        lassign $row name arrival mean lead count enable
        if {$count == 0} {
            line [format "%-*s %9.3f %9s %9s %9d %11.3f" $width $name $arrival - - 0 $enable]
        } else {
            line [format "%-*s %9.3f %9.3f %9.3f %9d %11.3f" $width $name $arrival $mean $lead $count $enable]
            lappend leads [list $lead $name]
        }
    }
    if {![llength $leads]} { error "grade timing: no clock gate reaches a register" }
    set leads [lsort -real -index 0 $leads]
    set middle [expr {[llength $leads] / 2}]
    if {[llength $leads] % 2} {
        set median [lindex $leads $middle 0]
    } else {
        set median [expr {([lindex $leads $middle-1 0] + [lindex $leads $middle 0]) / 2.0}]
    }
    line "" [format "gates %d, worst lead %.3f ns (%s), median lead %.3f ns" [llength $rows] {*}[lindex $leads end] $median]
    if {$strays} { line "$strays gated clock pins reach cells that are neither buffers nor registers, and are left out" }
    if {$spare_gates} { line "$spare_gates spare gates, whose GATE is tied low and held at 1 by case analysis, have no enable path and are left out" }
}

# Read hold in a session of its own, then write the report
puts "grade timing: starting the hold session"
set part $out.hold
file delete $part
set ::env(GRADE_SESSION) hold
set ::env(GRADE_PART) $part
exec [info nameofexecutable] -exit $script >@ stdout 2>@ stderr
if {![file isfile $part]} { error "grade timing: the hold session wrote no $part" }
set stream [open $part]
set hold [read -nonewline $stream]
close $stream
file delete $part
if {![string match "*== 7 *WNS*" $hold]} { error "grade timing: the hold session wrote no hold figures" }
set stream [open $out w]
puts $stream [join $report \n]
puts $stream $hold
close $stream
puts "grade timing: report written to $out"
