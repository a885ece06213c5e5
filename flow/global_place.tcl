# Global placement

source flow/settings.tcl
load_checkpoint 7_ports

# Place around the fixed macros and bit slices
global_placement -timing_driven -routability_driven -density $placement_density -skip_io

save_checkpoint 8_global
