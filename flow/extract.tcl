# Extraction of a routed DEF

source flow/settings.tcl

# Read the layout as sign-off does, from the DEF
read_layout_views
read_def $::env(EXTRACT_DEF)

# Extract with the kit's via resistances and write one nominal SPEF
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to [file tail $::env(EXTRACT_SPEF)]"
