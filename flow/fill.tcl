# Fill cells

source flow/settings.tcl
set ::clock_tree_built 1
load_checkpoint 14_eco

# Fill the gaps in the rows
# Decap cells are left out, because they break the kit's Metal1 spacing rule (M1.b).
filler_placement $fill_cells
connect_supplies
check_placement -verbose

save_checkpoint 15_fill
