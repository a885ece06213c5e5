# Fill cells

source flow/settings.tcl
set ::clock_tree_built 1
load_checkpoint 14_eco

# Fill the gaps that the decap left
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_checkpoint 15_fill
