# Power grid

source flow/settings.tcl
load_checkpoint 5_scan
set block [ord::get_db_block]

# Connect supply pins, the memories' array and periphery supplies too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# TopMetal1 runs north to south across the whole block and carries the supply pins, Metal5 runs east to west.
# Metal5 straps are 1 um wide and centred on rows (offset 4.5 rows less half a width, pitch 20 rows), because one
# that overlaps a rail blocks its vias to TopMetal1 and leaves it unfed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.0
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 75.6 -offset 16.51
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5
# A pitch of 15 um puts a stripe of each net over the shortest supply pin (VDDARRAY! of the 64x64 macro, 19 um).
define_pdn_grid -name memories -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin reaches the grid
foreach net {VDD VSS} {
    sta::redirect_string_begin
    set failed [catch {check_power_grid -net $net} result]
    set report [sta::redirect_string_end]
    puts $report
    if {$failed || ![string match "*All shapes on net $net are connected*" $report]} {
        error "grid: $net has shapes or pins off the grid"
    }
}
connect_supplies

save_checkpoint 6_grid
