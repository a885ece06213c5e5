# Timing model arcs from clk

set views $::env(VIEWS_BUILD)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : ""}]
set name "check_views_lib $corner"
set misses 0

# The functional constraints hold scan_en and scan_mode at 0 by case analysis, so no path from them is timed and the
# models, which cover that mode alone, have no arc to them. A port added here must have a reason of the same kind.
set expected_without {scan_en scan_mode}
# rst_n has a hold false path in the functional constraints, so its model has a setup arc and no hold arc.
set expected_without_hold {rst_n}

proc stop {text} {
    global name corner
    puts "$name: $text"
    puts "CHECK_VIEWS_LIB $corner FAIL"
    exit 1
}

proc miss {text} {
    global name misses
    puts "$name: $text"
    incr misses
}

if {$corner ni {slow fast} || $design eq ""} { stop "name the corner as VIEWS_CORNER=slow or fast and the top as FLOW_DESIGN" }

# Read the netlist's ports from its module header
set netlist $views/$design.v
if {![file exists $netlist]} { stop "no netlist $netlist" }
set stream [open $netlist]
set line [gets $stream]
if {![regexp "^module $design \\((\\S+),\$" $line -> first]} { stop "unparsed netlist line: $line" }
set listed [list $first]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(\w+),$} $line -> port]} { lappend listed $port; continue }
    if {[regexp {^\s+(\w+)\);$} $line -> port]} { lappend listed $port; break }
    stop "unparsed netlist line: $line"
}
set directions {}
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction high low port]} {
        stop "unparsed netlist line: $line"
    }
    if {$port ni $listed} { stop "netlist declares $port outside its port list" }
    if {$high eq ""} {
        dict set directions $port $direction
    } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set directions "$port\[$bit\]" $direction
        }
    }
    set listed [lsearch -all -inline -not -exact $listed $port]
}
close $stream
if {[llength $listed]} { stop "netlist ports without a declaration: $listed" }
puts "$name: netlist [file tail $netlist], [dict size $directions] ports"

# Read the model of this corner alone
# A second model of the same cell would lend its delays to the first, so each corner is read in a session of its own.
set model $views/${design}_$corner.lib
if {![file exists $model]} { stop "no model $model" }
sta::redirect_string_begin
set failed [catch {read_liberty $model} result]
set messages [sta::redirect_string_end]
if {$failed} { stop "model not read: $result" }
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { miss "reading the model: $line" }
}
set cell [lindex [get_lib_cells -quiet ${design}_$corner/$design] 0]
if {$cell eq ""} { stop "no cell ${design}_$corner/$design in $model" }

# Compare the model's ports with the netlist's
set model_ports {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set model_ports [get_name $pin] [get_property $pin direction]
}
puts "$name: model [file tail $model], cell $design, [dict size $model_ports] ports"
dict for {port direction} $directions {
    if {![dict exists $model_ports $port]} {
        miss "port $port is missing from the model"
    } elseif {[dict get $model_ports $port] ne $direction} {
        miss "port $port is [dict get $model_ports $port] in the model and $direction in the netlist"
    }
}
foreach port [dict keys $model_ports] {
    if {![dict exists $directions $port]} { miss "model port $port is not in the netlist" }
}

# Collect the arcs from clk by port and role
set roles {}
set arc_sets 0
foreach arc_set [$cell timing_arc_sets] {
    incr arc_sets
    if {[[$arc_set from] name] ne "clk"} continue
    dict lappend roles [[$arc_set to] name] [$arc_set role]
}
puts "$name: $arc_sets arc sets, [dict size $roles] ports with arcs from clk"
if {[dict exists $roles clk]} {
    puts "$name: clk to itself: [lsort -unique [dict get $roles clk]]"
} else {
    miss "clk has no pulse width or period check"
}

# Check every port other than clk for its arcs
set outputs 0
set setups 0
set holds 0
set without {}
foreach port [lsort -dictionary [dict keys $directions]] {
    if {$port eq "clk"} continue
    set found [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
    if {$port in $expected_without} {
        if {[llength $found]} { miss "port $port has arcs from clk ([lsort -unique $found]) but is expected without" }
        lappend without $port
        continue
    }
    if {![llength $found]} {
        miss "port $port has no arc from clk"
        lappend without $port
        continue
    }
    if {[dict get $directions $port] eq "output"} {
        if {"Reg Clk to Q" in $found} {
            incr outputs
        } else {
            miss "output $port has no clock-to-output arc ([lsort -unique $found])"
        }
        continue
    }
    if {"setup" in $found} { incr setups } else { miss "input $port has no setup arc" }
    if {"hold" in $found} {
        incr holds
        if {$port in $expected_without_hold} { miss "input $port has a hold arc but is expected without" }
    } elseif {$port ni $expected_without_hold} {
        miss "input $port has no hold arc"
    }
}
set others [expr {[dict size $directions] - 1}]
puts "$name: [expr {$others - [llength $without]}] of $others ports other than clk with arcs from clk\
    ($outputs clock to output, $setups setup, $holds hold)"
puts "$name: without arcs from clk: [expr {[llength $without] ? $without : {none}}], expected $expected_without"

if {$misses} {
    puts "$name: misses $misses"
    puts "CHECK_VIEWS_LIB $corner FAIL"
    exit 1
}
puts "CHECK_VIEWS_LIB $corner PASS"
