# Parasitics read onto the netlist

set views $::env(VIEWS_BUILD)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : ""}]
set name "check_views_spef $corner"
set misses 0

proc stop {text} {
    global name corner
    puts "$name: $text"
    puts "CHECK_VIEWS_SPEF $corner FAIL"
    exit 1
}

proc miss {text} {
    global name misses
    if {$misses < 20} { puts "$name: $text" }
    incr misses
}

# Read one message or report, failing on anything the timer warns of
proc quiet {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line]} { miss "$label: $line" }
    }
    if {$failed} { stop "$label: $result" }
}

if {$corner ni {slow fast} || $design eq ""} { stop "name the corner as VIEWS_CORNER=slow or fast and the top as FLOW_DESIGN" }
foreach file [list $views/$design.v $views/${design}_$corner.spef] {
    if {![file exists $file]} { stop "no file $file" }
}

# Read the corner's cell and memory libraries and link the netlist
source flow/settings.tcl
define_corners $corner
quiet "reading libraries" {
    foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
}
if {[catch { read_verilog $views/$design.v; link_design $design } result]} { stop "netlist not linked: $result" }
puts "$name: [llength [get_nets *]] nets in the netlist, [llength [get_cells *]] instances"

# Read the parasitics
quiet "reading [file tail $views/${design}_$corner.spef]" { read_spef -corner $corner $views/${design}_$corner.spef }
puts "$name: read [file tail $views/${design}_$corner.spef]"

# List the drivers left without parasitics
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set counts {}
set drivers {}
set kind ""
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        puts "$name: $count $kind drivers"
        dict set counts $kind $count
        dict set drivers $kind {}
        continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
        dict lappend drivers $kind $pin
        continue
    }
    stop "unparsed annotation line: $line"
}
foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} { stop "the annotation report gives no count of $kind drivers" }
    if {[llength [dict get $drivers $kind]] != [dict get $counts $kind]} {
        stop "the annotation report counts [dict get $counts $kind] $kind drivers and lists [llength [dict get $drivers $kind]]"
    }
}

# Count the loads on the net of each driver left out
# A driver whose net has no load carries no delay, such as a memory data bit that nothing reads.
proc loads {driver} {
    if {[string first / $driver] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
        set net [get_nets -quiet -of_objects [get_ports $driver]]
    }
    if {$net eq ""} { return 0 }
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $sinks] + [llength $outputs]}
}

set loaded 0
set unloaded {}
foreach driver [dict get $drivers unannotated] {
    if {[catch { loads $driver } count]} { stop "no net found for $driver: $count" }
    if {$count} {
        miss "$driver has no parasitics and drives $count [expr {$count == 1 ? "load" : "loads"}]"
        incr loaded
    } else {
        dict incr unloaded [file dirname $driver]
    }
}
if {[dict size $unloaded]} {
    puts "$name: drivers without a load, by instance: [join [lmap {owner count} $unloaded { list $owner $count }] {, }]"
}
foreach driver [dict get $drivers {partially unannotated}] {
    if {[catch { loads $driver } count]} { stop "no net found for $driver: $count" }
    miss "$driver reaches only part of its loads in the parasitics ($count in the netlist)"
    incr loaded
}
puts "$name: unannotated drivers with a load: $loaded"

if {$misses} {
    puts "$name: misses $misses"
    puts "CHECK_VIEWS_SPEF $corner FAIL"
    exit 1
}
puts "CHECK_VIEWS_SPEF $corner PASS"
