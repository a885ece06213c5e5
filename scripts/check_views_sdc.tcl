# Constraint views read onto the netlist

set views $::env(VIEWS_BUILD)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : ""}]
set name "check_views_sdc $corner $mode"
set misses 0

proc stop {text} {
    global name corner mode
    puts "$name: $text"
    puts "CHECK_VIEWS_SDC $corner $mode FAIL"
    exit 1
}

proc miss {text} {
    global name misses
    puts "$name: $text"
    incr misses
}

if {$corner ni {slow fast} || $mode ni {func func_f144 shift} || $design eq ""} {
    stop "name the corner as VIEWS_CORNER=slow or fast, the mode as VIEWS_MODE=func, func_f144 or shift and the top as FLOW_DESIGN"
}
set constraints $views/$design[dict get {func .sdc func_f144 _f144.sdc shift _shift.sdc} $mode]
set period [dict get {func 8.333 func_f144 6.944 shift 40.000} $mode]
foreach file [list $views/$design.v $constraints] {
    if {![file exists $file]} { stop "no file $file" }
}

# Read this corner's libraries alone, as a top timed at one corner would
source flow/settings.tcl
set failed [catch {
    foreach file [liberty_files $corner] { read_liberty $file }
} result]
if {$failed} { stop "libraries not read: $result" }
if {[catch { read_verilog $views/$design.v; link_design $design } result]} { stop "netlist not linked: $result" }

# Read the constraints, failing on any warning
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} result]
set messages [sta::redirect_string_end]
if {$failed} {
    foreach line [split $messages \n] {
        if {[regexp {ERROR} $line]} { puts "$name: $line" }
    }
    stop "[file tail $constraints] not read: $result"
}
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|not found|matches nothing} $line]} { miss "reading [file tail $constraints]: $line" }
}
set clocks [all_clocks]
foreach clock $clocks {
    puts "$name: read [file tail $constraints], clock [get_name $clock] of [format %.3f [get_property $clock period]] ns"
}
if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    miss "the constraints define [llength $clocks] clocks, not clk alone"
} elseif {abs([get_property [lindex $clocks 0] period] - $period) > 0.0005} {
    miss "clk has a period of [format %.3f [get_property [lindex $clocks 0] period]] ns, not $period ns"
}

# Check every endpoint is timed
# The first timing update falls inside check_setup, and the estimator's notes that it prints are dropped.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set report [lsearch -all -inline -not -regexp [split $report \n] {^\[INFO |^\s*$}]
if {[llength $report]} {
    foreach line [lrange $report 0 9] { miss "check_setup: $line" }
} else {
    puts "$name: check_setup clean"
}

if {$misses} {
    puts "CHECK_VIEWS_SDC $corner $mode FAIL"
    exit 1
}
puts "CHECK_VIEWS_SDC $corner $mode PASS"
