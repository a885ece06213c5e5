# Floorplan DEF

source flow/settings.tcl

# Write the scan-inserted floorplan with its power grid, before any cell is placed
read_db $build/6_grid.odb
write_def $build/$design.floorplan.def
puts "floorplan DEF: $build/$design.floorplan.def"
