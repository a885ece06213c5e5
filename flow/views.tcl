# Hand-off views

source flow/settings.tcl
set ::clock_tree_built 1
set views $::env(VIEWS_BUILD)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set routed $build/route/$design.odb
file mkdir $views

# Extraction rules by corner
# The platform's rules hold the nominal model alone, so the kit's maximum and minimum sets, which lie beside the same
# nominal file, give the slow and fast wires.
set rules_folder [file dirname $kit]/libs.tech/librelane/openrcx
set rules [dict create slow $rules_folder/ihp-sg13g2.max.magic.rules fast $rules_folder/ihp-sg13g2.min.magic.rules]

# Libraries of one corner, named as in the flow's settings
set library_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

if {$corner eq ""} {
    read_libraries
    read_db $routed
    read_constraints
    set block [ord::get_db_block]

    # Write the abstract, netlists and constraints before extraction, which drops the router's patches
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v
    write_sdc $views/$design.sdc
    puts "views: abstract, netlists and constraints written to $views"

    # Extract and write the wires at each corner
    foreach name {slow fast} {
        define_process_corner -ext_model_index 0 $name
        extract_parasitics -ext_model_file [dict get $rules $name]
        write_spef $views/${design}_$name.spef
        puts "views: $name parasitics from [file tail [dict get $rules $name]]"
    }
    exit
}

# Read the corner's libraries alone
# The model takes its delays from every corner that is loaded, so each corner is written in a session of its own.
if {![dict exists $library_files $corner]} { error "views: no corner named $corner" }
lassign [dict get $library_files $corner] cell_library memory_corner
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_library.lib
foreach master $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$memory_corner.lib
}
read_db $routed
read_spef -corner $corner $views/${design}_$corner.spef

# Read the constraints without driving cells
# The model would count the clock port's driver into every arc, so the copy of the constraints leaves drivers out.
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $report] ne ""} {
    puts $report
    error "views: check_setup is not clean"
}

# Write the block as one cell
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $corner timing model written"
