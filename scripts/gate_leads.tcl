# Clock gate leads and enable slack

if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) [file normalize build/flow] }
source flow/settings.tcl
set script [file normalize [info script]]

# Read the run's settings
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "gate leads: $name is not set" }
    string trim $::env($name)
}
set database [setting GATE_LEADS_DB]
set spef [setting GATE_LEADS_SPEF]
set period [setting PERIOD]
set out [setting GATE_LEADS_OUT]
set session [expr {[info exists ::env(GATE_LEADS_SESSION)] ? $::env(GATE_LEADS_SESSION) : "slow"}]
if {![file isfile $database]} { error "gate leads: GATE_LEADS_DB $database does not exist" }
foreach corner {slow fast} {
    if {![file isfile ${spef}_$corner.spef]} { error "gate leads: GATE_LEADS_SPEF names ${spef}_$corner.spef, which does not exist" }
}
if {![string is double -strict $period] || $period <= 0} { error "gate leads: PERIOD $period is no period in ns" }
if {![file isdirectory [file dirname $out]]} { error "gate leads: the folder of GATE_LEADS_OUT $out does not exist" }
if {$session ni {slow fast}} { error "gate leads: GATE_LEADS_SESSION is $session, neither slow nor fast" }
set gate_master sg13g2_slgcp_1
set entry_gate u_peak.u_list.u_entry_gate.u_cell

# Load the database at one corner
# Each corner is timed in a session of its own, as sign-off does, because the port budgets take their reference
# register over every corner loaded.
puts "gate leads: $session corner of $database"
define_corners $session
foreach file [liberty_files $session] { read_liberty -corner $session $file }
read_db $database
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

# Sort the cells on the clock nets
proc clock_role {iterm} {
    global gate_master
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return [expr {$pin in {A_CLK B_CLK} ? "memory" : "other"}] }
    if {[$master getName] eq $gate_master} { return [expr {$pin eq "CLK" ? "gate" : "other"}] }
    if {[string match sg13g2_buf_* [$master getName]] && $pin eq "A"} { return buffer }
    if {[$master findMTerm CLK] ne "NULL" && $pin eq "CLK"} { return register }
    return other
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend loads $iterm
    }
    return $loads
}

# Walk a clock net down to registers and gates, by buffer level
# Level 1 is the buffer that the net's driver feeds. A gate, memory pin or register takes the level of the buffer
# that drives it. The walk stops at a gate, whose branch is walked on its own.
proc walk_clock {net owner} {
    set found [dict create buffers {} gates {} memory {} registers {}]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            switch [clock_role $iterm] {
                buffer {
                    dict update found buffers buffers { dict incr buffers [list [expr {$level + 1}] [[$inst getMaster] getName]] }
                    set next [[$inst findITerm X] getNet]
                    if {$next eq "NULL"} { error "gate leads: clock buffer [plain [$inst getName]] under $owner drives nothing" }
                    lappend queue [list $next [expr {$level + 1}]]
                }
                gate { dict set found gates [plain [$inst getName]] [list $inst $level] }
                memory { dict lappend found memory [list $iterm $level] }
                register { dict lappend found registers $iterm }
                default { error "gate leads: the clock under $owner reaches [plain [iterm_name $iterm]], neither buffer, gate, memory nor register" }
            }
        }
    }
    return $found
}

# Walk the ungated tree from the clk port
set clk_port [$block findBTerm clk]
if {$clk_port eq "NULL" || [$clk_port getNet] eq "NULL"} { error "gate leads: $database has no clk port net" }
set top [walk_clock [$clk_port getNet] clk]
set ungated [dict get $top buffers]
set memory_pins [dict get $top memory]
set ungated_registers [llength [dict get $top registers]]

# Walk each gate's branch, and the branches of gates that it clocks in turn
# A gate's registers are every register that its GCLK clocks, those behind a gate under it included.
set gates {}
set queue {}
dict for {name entry} [dict get $top gates] { lappend queue [list $name {*}$entry clk] }
set gated {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item name inst level source
    if {[dict exists $gates $name]} { error "gate leads: $name is reached twice" }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "gate leads: $name drives no net from GCLK, so its registers can't be found" }
    set branch [walk_clock $net $name]
    if {[llength [dict get $branch memory]]} { error "gate leads: $name clocks a memory, which the report does not cover" }
    set buffers 0
    dict for {key count} [dict get $branch buffers] {
        dict incr gated [lindex $key 1] $count
        incr buffers $count
    }
    dict for {child entry} [dict get $branch gates] { lappend queue [list $child {*}$entry $name] }
    dict set gates $name [dict create inst $inst level $level source $source buffers $buffers \
        registers [dict get $branch registers] children [dict keys [dict get $branch gates]]]
}
if {![dict size $gates]} { error "gate leads: the clock reaches no $gate_master" }
set all_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} { incr all_gates }
}
if {$all_gates != [dict size $gates]} { error "gate leads: $all_gates clock gates in the block, [dict size $gates] on the tree" }

# Gather each gate's registers through the gates under it, deepest first
foreach name [lreverse [dict keys $gates]] {
    set registers [dict get $gates $name registers]
    foreach child [dict get $gates $name children] { lappend registers {*}[dict get $gates $child all] }
    if {![llength $registers]} { error "gate leads: $name reaches no register through its GCLK, so its registers can't be found" }
    dict set gates $name all $registers
}
set nested [llength [lsearch -all -not [lmap entry [dict values $gates] { dict get $entry source }] clk]]
puts "gate leads: [dict size $gates] clock gates, $nested of them under another gate, [llength $memory_pins] memory\
    clock pins, $ungated_registers registers on the ungated tree"

# Load the wires, then the constraints
source $platform/setRC.tcl
read_corner_parasitics [dict create $session [list func $session]] [dict create $session ${spef}_$session.spef]
set ::clock_tree_built 1
read_constraints

proc arrival_of {name corner} {
    set arrival [pin_arrival $name $corner]
    if {$arrival eq ""} { error "gate leads: no clock arrives at [plain $name] at the $corner corner" }
    return $arrival
}

# Measure each gate's clock against its registers' mean
set measured {}
dict for {name entry} $gates {
    set arrival [arrival_of [iterm_name [[dict get $entry inst] findITerm CLK]] $session]
    set registers [dict get $entry all]
    set sum 0.0
    foreach iterm $registers { set sum [expr {$sum + [arrival_of [iterm_name $iterm] $session]}] }
    dict set measured $name [list $arrival [expr {$sum / [llength $registers]}]]
}
set register_mean [register_clock_mean clk $session]
set memory_arrivals {}
foreach pin $memory_pins {
    set iterm [lindex $pin 0]
    lappend memory_arrivals [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
        [arrival_of [iterm_name $iterm] $session] [lindex $pin 1]]
}

# Hand the fast figures to the slow session
if {$session eq "fast"} {
    set part [setting GATE_LEADS_PART]
    set stream [open $part w]
    puts $stream [list registers $register_mean]
    dict for {name figures} $measured { puts $stream [list gate $name {*}$figures] }
    foreach row $memory_arrivals { puts $stream [list memory {*}$row] }
    close $stream
    puts "gate leads: fast figures written to $part"
    exit
}

# Time each enable at the gate
# The spare gates' GATE is held at 1 by case analysis in the functional constraints, so they alone may have no check,
# and only while the timer shows that constant and a tie cell drives the pin. The constraints find the spare gates by
# name, so a functional gate that took such a name would lose its check without the tie.
set enables {}
dict for {name entry} $gates {
    set pin [sta::find_pin [iterm_name [[dict get $entry inst] findITerm GATE]]]
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 1 && [get_full_name [get_property $ends endpoint]] eq "$name/GATE"} {
        if {![$ends is_check] || [$ends check_role] ne "setup"} {
            error "gate leads: the check at $name/GATE is [$ends check_role], not setup"
        }
        set slack [get_property $ends slack]
        if {![string is double -strict $slack] || abs($slack) >= 1e9} { error "gate leads: $name/GATE has no setup slack" }
        dict set enables $name [list $slack setup]
        continue
    }
    with_output_to_variable text { report_constant $pin }
    set tie [[[dict get $entry inst] findITerm GATE] getNet]
    if {$tie ne "NULL" && [set tie [$tie getFirstOutput]] ne "NULL"} { set tie [[[$tie getInst] getMaster] getName] }
    if {[string match spare_gate_* $name] && $tie eq $spare_tie_cell && [regexp -line {^\s*GATE\s+1\s+case=1\s*$} $text]} {
        dict set enables $name [list "" "GATE held at 1 by case analysis"]
        continue
    }
    error "gate leads: the enable of $name has no timing check at GATE"
}

# Take in the fast session's figures
puts "gate leads: starting the fast session"
set part $out.fast
file delete $part
set ::env(GATE_LEADS_SESSION) fast
set ::env(GATE_LEADS_PART) $part
exec [info nameofexecutable] -exit $script >@ stdout 2>@ stderr
if {![file isfile $part]} { error "gate leads: the fast session wrote no $part" }
set fast {}
set fast_memory {}
set stream [open $part]
foreach row [split [read -nonewline $stream] \n] {
    switch [lindex $row 0] {
        registers { set fast_register_mean [lindex $row 1] }
        gate { dict set fast [lindex $row 1] [lrange $row 2 3] }
        memory { dict set fast_memory [lrange $row 1 2] [lindex $row 3] }
        default { error "gate leads: unreadable line in $part: $row" }
    }
}
close $stream
file delete $part
if {![info exists fast_register_mean]} { error "gate leads: $part gives no register mean" }
foreach name [dict keys $gates] {
    if {![dict exists $fast $name]} { error "gate leads: the fast session gives no figures for $name" }
}

# Write one row a gate
set fields {gate registers buffers_under level source clk_slow_ns register_mean_slow_ns lead_slow_ns clk_fast_ns
    register_mean_fast_ns lead_fast_ns enable_slack_slow_ns enable_check}
set rows {}
dict for {name entry} $gates {
    lassign [dict get $measured $name] slow_arrival slow_mean
    lassign [dict get $fast $name] fast_arrival fast_mean
    lassign [dict get $enables $name] slack check
    lappend rows [list $name [llength [dict get $entry all]] [dict get $entry buffers] [dict get $entry level] \
        [dict get $entry source] $slow_arrival $slow_mean [expr {$slow_mean - $slow_arrival}] \
        $fast_arrival $fast_mean [expr {$fast_mean - $fast_arrival}] $slack $check]
}
set column {}
foreach field $fields { dict set column $field [dict size $column] }
proc field {row name} { lindex $row [dict get $::column $name] }
set stream [open $out.csv w]
puts $stream [join $fields ,]
foreach row [lsort -index 0 $rows] {
    set values [lrange $row 0 4]
    foreach value [lrange $row 5 11] {
        if {$value ne ""} { set value [format %.3f $value] }
        lappend values $value
    }
    puts $stream [join [list {*}$values [field $row enable_check]] ,]
}
close $stream

# Collect the summary
set report {}
proc line {args} {
    global report
    lappend report {*}$args
    foreach text $args { puts "gate leads: $text" }
}
line "Clock gate leads of $database" \
    "period $period ns, wires from [file tail $spef]_slow.spef and _fast.spef, propagated clocks" \
    "a lead is the registers' mean clock arrival less the gate's CLK arrival, and it costs the enable path as much slack"

set timed [lsearch -all -inline -index [dict get $column enable_check] $rows setup]
set spares [lsearch -all -inline -index [dict get $column enable_check] $rows "GATE held*"]
line "" "Gates: [llength $rows], under another gate: $nested, timed enables: [llength $timed]"
if {[llength $spares]} { line "[llength $spares] spare gates have GATE held at 1 by case analysis and no enable check" }
set width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 0] }]]
set heading [format "%-*s %9s %10s %10s %12s" $width gate registers "lead slow" "lead fast" "enable slack"]
proc gate_line {row} {
    format "%-*s %9d %10.3f %10.3f %12.3f" $::width [field $row gate] [field $row registers] \
        [field $row lead_slow_ns] [field $row lead_fast_ns] [field $row enable_slack_slow_ns]
}
set timed [lsort -real -index [dict get $column enable_slack_slow_ns] $timed]
line "" "Five least-slack enables, slow corner (ns)" $heading {*}[lmap row [lrange $timed 0 4] { gate_line $row }]
set entry [lsearch -inline -index 0 $rows $entry_gate]
if {$entry eq ""} { error "gate leads: no entry gate $entry_gate" }
line "" "Peak list entry gate" $heading [gate_line $entry]
line ""
foreach corner {slow fast} {
    set leads [lsort -real -index [dict get $column lead_${corner}_ns] $rows]
    set least [lindex $leads 0]
    set most [lindex $leads end]
    line [format "lead %s: least %.3f ns (%s), most %.3f ns (%s)" $corner \
        [field $least lead_${corner}_ns] [field $least gate] [field $most lead_${corner}_ns] [field $most gate]]
}

# Measure the memory clock lead at both corners
line "" [format "Memory clock lead (ns), register mean %.3f ns slow, %.3f ns fast" $register_mean $fast_register_mean]
set roles {}
dict for {role inst} [find_macros $block] { dict set roles [plain [$inst getName]] $role }
line [format "%-9s %-6s %6s %10s %10s" memory pin level "lead slow" "lead fast"]
set misses 0
foreach row [lsort -index 0 $memory_arrivals] {
    lassign $row name pin arrival level
    set slow_lead [expr {$register_mean - $arrival}]
    set fast_lead [expr {$fast_register_mean - [dict get $fast_memory [list $name $pin]]}]
    set flag ""
    if {$slow_lead < $memory_lead_slow_least || $fast_lead < $memory_lead_least} { set flag "  MISS"; incr misses }
    line [format "%-9s %-6s %6d %10.3f %10.3f%s" [dict get $roles $name] $pin $level $slow_lead $fast_lead $flag]
}
line "limits: at least $memory_lead_slow_least ns slow and $memory_lead_least ns fast, $misses pins below"

# Count the tree's buffers by part
set cells [lsort -unique [lmap key [dict keys $ungated] { lindex $key 1 }]]
set levels [lsort -integer -unique [lmap key [dict keys $ungated] { lindex $key 0 }]]
line "" "Clock buffers, ungated tree, by level" [format "%6s [join [lmap cell $cells { format %14s $cell }] ""] %8s" level total]
set ungated_total 0
foreach level $levels {
    set counts [lmap cell $cells { expr {[dict exists $ungated [list $level $cell]] ? [dict get $ungated [list $level $cell]] : 0} }]
    set sum [tcl::mathop::+ {*}$counts]
    incr ungated_total $sum
    line [format "%6d [join [lmap count $counts { format %14d $count }] ""] %8d" $level $sum]
}
set memory_buffers [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] memory_clock_buffer_*]]
line "ungated buffers $ungated_total, of them $memory_buffers memory clock buffers, and $ungated_registers registers on it"
set gated_total [tcl::mathop::+ 0 {*}[dict values $gated]]
line "" "Clock buffers under gates: $gated_total ([join [lmap {cell count} [lsort -stride 2 -index 0 $gated] { list $count $cell }] ", "])"
set spare_buffers [tcl::mathop::+ 0 {*}[lmap row $spares { field $row buffers_under }]]
line "of them $spare_buffers under the [llength $spares] spare gates" \
    "whole tree: [expr {$ungated_total + $gated_total}] buffers"

set stream [open $out.log w]
puts $stream [join $report \n]
close $stream
puts "gate leads: $out.csv and $out.log written"
