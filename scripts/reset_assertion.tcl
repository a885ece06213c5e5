# Reset assertion timing

# Run the body under catch, so that every stop ends on a FAIL line and leaves no section
if {![info exists assertion_body]} {
    set assertion_body 1
    set session ""
    set misses {}
    if {[catch {source [info script]} result]} {
        puts "reset assertion: FAIL[expr {$session eq "" ? "" : " $session"}]: $result"
        exit 1
    }
    exit [expr {[llength $misses] ? 1 : 0}]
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
set period [setting PERIOD]
set corner [setting RESET_CORNER]
if {![string is double -strict $period] || $period <= 0} { error "PERIOD $period is no period in ns" }
if {$corner ni {slow fast}} { error "RESET_CORNER is $corner, neither slow nor fast" }
set grade [format "%.0f MHz (%s ns)" [expr {1000.0 / $period}] $period]
set session "$grade, $corner corner"
set database [setting RESET_DB]
set spef [setting RESET_SPEF]
set out [setting RESET_OUT]
set arcs [expr {[info exists ::env(RESET_CLEAR_ARCS)] ? [string trim $::env(RESET_CLEAR_ARCS)] : 1}]
if {$arcs ni {0 1}} { error "RESET_CLEAR_ARCS is $arcs, neither 0 nor 1" }
if {![file isfile $database]} { error "RESET_DB $database does not exist" }
if {![file isfile ${spef}_$corner.spef]} { error "RESET_SPEF names ${spef}_$corner.spef, which does not exist" }
if {![file isdirectory $out]} { error "RESET_OUT $out is no folder" }
set section_file $out/${period}_$corner.rpt
file delete $section_file

# Load the routed database at one corner with its extracted wires
# Sign-off times one corner a session, and the port budgets' reference register is chosen over every corner loaded.
puts "reset assertion: $grade, $corner corner, reading $database"
define_corners $corner
foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "the database's top is [$block getName], not $design (FLOW_DESIGN)" }
set tree_nets 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [reset_tree_kind [$driver getInst]] eq "buffer"} { incr tree_nets }
}
if {$tree_nets == 0} { error "$database has no clock tree" }
source $platform/setRC.tcl
read_corner_parasitics [dict create $corner [list func $corner]] [dict create $corner ${spef}_$corner.spef]
set ::clock_tree_built 1
read_constraints

# Turn on the preset and clear arcs
# The timer leaves them off by default, and then a clear pin only ends the recovery and removal checks, so the
# assertion through a port register's clear pin to its port has no path at all.
set clear_pins [all_registers -async_pins]
if {![llength $clear_pins]} { error "no register has a preset or clear pin" }
set clear_names {}
foreach pin $clear_pins { dict set clear_names [get_full_name $pin] 1 }
set sta_preset_clear_arcs_enabled $arcs
puts "reset assertion: [dict size $clear_names] preset and clear pins, arcs [expr {$arcs ? "on" : "left off"}]"

# Take the timer's slew of a fall at a pin, the edge that asserts the reset
proc fall_slew {pin corner delay} {
    with_output_to_variable text { report_slews -scenes $corner -digits 6 $pin }
    if {![regexp {\^ [-0-9.]+:[-0-9.]+ v ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "unparsed slew report at [get_full_name $pin]: [string trim $text]"
    }
    expr {$delay eq "max" ? $late : $early}
}

# Describe one path: its clear pin and figures, and its stages from the start to the port
# Stages are the driver pins on the path. The reset tree's buffers are taken together, and the clear pin is named
# ahead of its register's output.
proc path_figures {end corner delay} {
    global clear_names
    set points [get_property $end points]
    set pins [lmap point $points { get_property $point pin }]
    set arrivals [lmap point $points { get_property $point arrival }]
    set port [get_full_name [get_property $end endpoint]]
    set clear ""
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        set next [lindex $pins $index+1]
        if {![dict exists $clear_names [get_full_name $pin]]} continue
        if {[$next is_top_level_port] || [get_full_name [$next instance]] ne [get_full_name [$pin instance]]} {
            error "the path to $port leaves the clear pin [plain [get_full_name $pin]] for another cell"
        }
        set clear $index
        break
    }
    if {$clear eq ""} { error "the path to $port passes no preset or clear pin" }
    set clear_pin [lindex $pins $clear]
    set clear_at [lindex $arrivals $clear]
    set output_at [lindex $arrivals $clear+1]
    set arrival [lindex $arrivals end]
    set required [get_property $end required]
    set slack [get_property $end slack]
    set expected [expr {$delay eq "max" ? $required - $arrival : $arrival - $required}]
    if {abs($expected - $slack) > 0.001} {
        error "the slack at $port is $slack ns, but its arrival and required time give $expected ns"
    }

    set stages {}
    set tree {}
    foreach pin $pins at $arrivals {
        set port_pin [$pin is_top_level_port]
        if {!$port_pin && $pin ne $clear_pin && [get_property $pin direction] ne "output"} continue
        if {!$port_pin && [string match reset_tree_buffer_* [get_full_name [$pin instance]]]} {
            lappend tree [list [plain [get_full_name [$pin instance]]] $at]
            continue
        }
        if {[llength $tree]} {
            lappend stages [format "%8.3f  reset tree, %d buffers, %s to %s" [lindex $tree end 1] [llength $tree] \
                [lindex $tree 0 0] [lindex $tree end 0]]
            set tree {}
        }
        lappend stages [format "%8.3f  %s" $at [plain [get_full_name $pin]]]
    }
    dict create port $port slack $slack start [plain [get_full_name [lindex $pins 0]]] \
        start_at [lindex $arrivals 0] clear [plain [get_full_name $clear_pin]] clear_at $clear_at \
        clear_slew [fall_slew $clear_pin $corner $delay] clear_delay [expr {$output_at - $clear_at}] \
        arrival $arrival required $required stages $stages pin [get_property $end endpoint] clear_handle $clear_pin
}

# Find the worst path of every port of a group through a preset or clear pin
proc group_worst {ports corner delay} {
    global clear_pins
    set found {}
    foreach end [find_timing_paths -through $clear_pins -to $ports -path_delay $delay \
            -group_path_count [expr {4 * [llength $ports]}] -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $found $name] || [get_property $end slack] < [get_property [dict get $found $name] slack]} {
            dict set found $name $end
        }
    }
    set missing [lmap port $ports { expr {[dict exists $found [get_full_name $port]] ? [continue] : [get_full_name $port]} }]
    if {[llength $missing]} {
        error "no $delay path through a preset or clear pin reaches [lindex $missing 0]\
            ([llength $missing] of [llength $ports] ports without one)"
    }
    set worst ""
    foreach {name end} $found {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    path_figures $worst $corner $delay
}

# Collect the section's lines
set report {}
proc line {args} {
    global report
    lappend report {*}$args
}

# Time each group for setup and hold
set groups [list packet_ready [get_ports -quiet packet_ready] report_valid [get_ports -quiet report_valid] \
    report_data [get_ports -quiet {report_data[*]}]]
set rows {}
foreach {group ports} $groups {
    if {![llength $ports]} { error "the design has no port of the group $group" }
    foreach {check delay} {setup max hold min} {
        puts "reset assertion: timing $check of $group ([llength $ports] ports)"
        set figures [group_worst $ports $corner $delay]
        dict set figures ports [llength $ports]
        lappend rows [list $group $check $figures]
    }
}

# Tabulate the worst path of each group
line "== Reset assertion, $grade, $corner corner" \
    "database $database, wires from [file tail ${spef}_$corner.spef], preset and clear arcs on" \
    "Setup is timed against each port's max output delay and hold against its min output delay, from the asserting" \
    "edge of the last synchronizer stage through the registers' clear pins." ""
line [format "%-13s %-6s %5s %8s  %-16s %-32s %s" group check ports "slack" port start "clear pin"]
foreach row $rows {
    lassign $row group check figures
    line [format "%-13s %-6s %5d %8.3f  %-16s %-32s %s" $group $check [dict get $figures ports] [dict get $figures slack] \
        [dict get $figures port] [dict get $figures start] [dict get $figures clear]]
}
line "" [format "%-13s %-6s %10s %10s %10s %10s %10s %10s" group check "start" "clear pin" "slew" "clear to Q" "port" required]
foreach row $rows {
    lassign $row group check figures
    line [format "%-13s %-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $group $check [dict get $figures start_at] \
        [dict get $figures clear_at] [dict get $figures clear_slew] [dict get $figures clear_delay] \
        [dict get $figures arrival] [dict get $figures required]]
}
line "Times in ns: the arrival at the start's output, at the clear pin and at the port, the clear pin's fall slew," \
    "the register's delay from its clear pin to its output, and the port's required time."

# Print the worst paths
foreach row $rows {
    lassign $row group check figures
    line "" "-- $group $check, slack [format %.3f [dict get $figures slack]] ns at [dict get $figures port]" \
        "arrival (ns) at each stage"
    foreach stage [dict get $figures stages] { line $stage }
    with_output_to_variable text {
        report_checks -through [dict get $figures clear_handle] -to [dict get $figures pin] \
            -path_delay [expr {$check eq "setup" ? "max" : "min"}] -fields {input_pin slew cap fanout} -digits 3
    }
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> printed]} {
        error "no path printed to [dict get $figures port] through [dict get $figures clear]"
    }
    if {abs($printed - [dict get $figures slack]) > 0.0015} {
        error "the printed path to [dict get $figures port] has a slack of $printed ns, the timer's path [dict get $figures slack] ns"
    }
    line "" [string trimright $text]
}

# Judge the session
set worst {}
foreach row $rows {
    lassign $row group check figures
    set slack [dict get $figures slack]
    if {$slack < 0} { lappend misses [format "%s %s slack %.3f ns at %s" $group $check $slack [dict get $figures port]] }
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack [dict get $figures port]]
    }
}
line ""
foreach miss $misses { line "MISS  $miss" }
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
set summary [format "%s %s: setup %+.3f ns at %s, hold %+.3f ns at %s" $verdict $session \
    {*}[dict get $worst setup] {*}[dict get $worst hold]]
line "result $summary"
set stream [open $section_file w]
puts $stream [join $report \n]
close $stream
foreach text $report { if {$text ne ""} { puts "reset assertion: $text" } }
puts "reset assertion: written to $section_file"
puts "reset assertion: $summary"
