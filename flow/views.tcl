# Hand-off views

source flow/settings.tcl
set ::clock_tree_built 1
set views $::env(VIEWS_BUILD)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set routed $build/route/$design.odb
file mkdir $views

# Write the constraints as read, with each driving cell named by its cell alone
# write_sdc names the first library that holds the cell, the slow one, so a top that loads the fast libraries alone
# would stop at that name.
proc write_constraints {file} {
    write_sdc $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
}

# Read the shift constraints in a session of their own
# They define the clock and the port delays again, which the sign-off budget procs refuse on top of the functional set.
if {$mode eq "shift"} {
    read_libraries
    read_db $routed
    sta::redirect_string_begin
    set failed [catch {read_sdc constraints/shift.sdc} result]
    set messages [sta::redirect_string_end]
    puts $messages
    if {$failed} { error "views: shift constraints: $result" }
    if {[regexp -line {^.*(not found|matches nothing|no match).*$} $messages line]} { error "views: shift constraints: $line" }
    set_propagated_clock [all_clocks]
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    if {[string trim $report] ne ""} {
        puts $report
        error "views: check_setup is not clean in shift mode"
    }
    puts "views: shift constraints read, every endpoint timed"
    write_constraints $views/${design}_shift.sdc
    puts "views: shift constraints written to $views"
    exit
}
# Write the functional constraints at one grade's period, in a session of their own
# One layout serves both grades, so a top reads vireo_rpu.sdc at 120 MHz and vireo_rpu_f144.sdc at 144 MHz.
if {$mode eq "func"} {
    set grades {8.333 {} 6.944 _f144}
    if {![dict exists $grades $::env(PERIOD)]} { error "views: no grade has the period $::env(PERIOD) ns" }
    read_libraries
    read_db $routed
    read_constraints
    write_constraints $views/${design}[dict get $grades $::env(PERIOD)].sdc
    puts "views: functional constraints at $::env(PERIOD) ns written to $views"
    exit
}
if {$mode ne ""} { error "views: no mode named $mode" }

if {$corner eq ""} {
    read_libraries
    read_db $routed
    read_constraints
    set block [ord::get_db_block]

    # Write the abstract, netlists and constraints before extraction, which drops the router's patches
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v
    puts "views: abstract and netlists written to $views"

    # Extract and write the wires at each corner as sign-off does
    dict for {name file} [extract_corners $views/$design] {
        puts "views: $name parasitics in [file tail $file], capacitance scaled by [dict get $capacitance_scale $name]"
    }
    exit
}

# Read the corner's libraries alone
# The model takes its delays from every corner that is loaded, so each corner is written in a session of its own.
if {![dict exists $corner_libraries $corner]} { error "views: no corner named $corner" }
define_corners $corner
foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
read_db $routed
read_spef -corner $corner $views/${design}_$corner.spef

# Read the constraints as written, without driving cells
# The model would count the clock port's driver into every arc, so the copy of the constraints leaves drivers out.
# The copy holds its reference pins already and sources nothing, so the first timing update falls inside check_setup
# and the estimator's notes land in its report. They are dropped from it.
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set report [join [lsearch -all -inline -not -regexp [split $report \n] {^\[INFO }] \n]
if {[string trim $report] ne ""} {
    puts $report
    error "views: check_setup is not clean"
}

# Write the block as one cell
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $corner timing model written"
