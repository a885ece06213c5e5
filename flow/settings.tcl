# Flow settings

# Paths and design
# The top names the size: vireo_rpu at 256 points, vireo_rpu_p512 at 512. Settings that differ between them are
# tables keyed by the top, read through size_setting.
set build $::env(FLOW_BUILD)
if {![info exists ::env(FLOW_DESIGN)]} { error "settings: FLOW_DESIGN names no top" }
set design $::env(FLOW_DESIGN)
if {$design ni {vireo_rpu vireo_rpu_p512}} { error "settings: FLOW_DESIGN is $design, which names no size" }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

proc size_setting {table} {
    global design
    if {![dict exists $table $design]} { error "settings: no value for $design in {$table}" }
    dict get $table $design
}

# Memories by instance, named after their use
# Two memories share the 2P 256x32 master at 256 points, so each is found by its wrapper's instance name.
set macro_roles {delay256 delay128 window warp spectrum}
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Floorplan
# The base's outline was sized at RTL freeze for 52% of the core at 1.6:1 and is held from then on. The
# derivative's was sized the same way from its first scan-inserted netlist (make outline).
lassign [size_setting {
    vireo_rpu      {1917.12 1198.26}
    vireo_rpu_p512 {2092.80 1307.88}
}] die_width die_height
set margin_x 7.68
set margin_y 7.56
set macro_channel 40.0
set macro_halo 8.0
set spectrum_band [size_setting {
    vireo_rpu      330.0
    vireo_rpu_p512 330.0
}]

# Pins
# The base keeps release 1.0's pin table. The derivative's is spread along its own south edge by
# scripts/pin_plan.tcl into the build, from the corner and centre gaps below and the scan pins' span on the west edge.
set pin_table [size_setting [list vireo_rpu flow/pin_positions.csv vireo_rpu_p512 $build/pin_positions.csv]]
set pin_corner_gap 27.84
set pin_centre_gap 30.0
set pin_clock_offset 2.4
set scan_pin_span {27.72 643.44}

# Placement
set placement_density 0.60
# Global placement runs with its timing aim. The routability aim left both sizes' placements as they were, since the
# placer's routing estimate stayed under its target, and neither size's first global route keeps release 1.7's
# overflow with the trunk rule, so it stays off. The placer keeps none of its own repairs: kept, they rebuilt the
# tied reset pins' nets as chains of inverters that the reset trace can't follow (676 roots in the base), and the
# placement repair after the spare step buffers every net anyway.
set placement_aims [size_setting {
    vireo_rpu      {-timing_driven -skip_routability -keep_resize_below_overflow 0}
    vireo_rpu_p512 {-timing_driven -skip_routability -keep_resize_below_overflow 0}
}]
# The derivative's stage 3 twiddle table, its multipliers and its ring's head multiplexer are cones of small gates
# that the placer packs to the density like any other logic, and their pins overflowed Metal2 by 19 tracks on 17 gcell
# edges of the first global route. The derivative pads their cells by a site on each side.
set fft_cone_padding [size_setting {
    vireo_rpu      0
    vireo_rpu_p512 1
}]
set port_register_limit 4
set port_register_first_row 2
set port_register_rows 3
set read_register_rows 4
# rst_n reaches the synchronizer's first stage under a 2.8 ns bound. The derivative's placer put that stage about
# 1,480 um of wire from the pin and missed the bound, so at that size the synchronizer is fixed beside the pin with
# the port registers. The base keeps its placed stage, which meets the bound with 0.69 ns to spare.
set reset_sync_beside_pin [size_setting {
    vireo_rpu      0
    vireo_rpu_p512 1
}]
# Every repair of slew and load also cuts wires longer than the repeater can drive within the transition limit
# (specification, Long nets).
set max_wire_length 1000
set design_margins [list -slew_margin 20 -cap_margin 10 -max_wire_length $max_wire_length]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2}

# Spare cells
# Islands on a square grid, each with gates for small fixes, a scan flop with reset and its own tie cells. The
# derivative's core is 1.19 times the base's, so its island counts are the base's scaled by that.
set spare_pitch 150.0
set spare_reach 150.0
set spare_edge 20.0
set spare_clearance 12.0
set spare_tie_cell sg13g2_tielo
set spare_output_buffer sg13g2_buf_4
lassign [size_setting {
    vireo_rpu      {80 110}
    vireo_rpu_p512 {95 131}
}] spare_islands_least spare_islands_most
# The check measures reach to the centre of an island's placed cells, which legalization puts up to about half the
# island's width (29 um) from its planned spot.
set spare_reach_margin 15.0
# The spare flops take their clock through latch clock gates, each serving a group of up to eight neighbouring
# islands, the clock tree's leaf fanout. The islands are halved along the longer side of their box, in proportion to
# the gates that each half needs, until every group holds eight or fewer, so 98 islands take 13 gates. A group's gate
# goes to the free spot nearest the centre of its islands, with its tie-low on GATE and a tie-high beside it.
set spare_gate_cell sg13g2_slgcp_1
set spare_gate_high_cell sg13g2_tiehi
set spare_gate_group 8
# An open gate's tie-high lies within this distance of its gate, so the reconnection stays a short wire.
set spare_gate_tie_reach 10.0
set spare_mix {
    inverter0 sg13g2_inv_2
    inverter1 sg13g2_inv_2
    nand2     sg13g2_nand2_1
    nor2      sg13g2_nor2_1
    and2      sg13g2_and2_1
    or2       sg13g2_or2_1
    aoi21     sg13g2_a21oi_1
    oai21     sg13g2_o21ai_1
    mux2      sg13g2_mux2_1
    xor2      sg13g2_xor2_1
    flop      sg13g2_sdfrbpq_1
}

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains 8
# The scan_en tree and the scan_mode buffer take the smallest of these cells that keeps the slew at every load within
# scan_enable_slew (ns) on the placement estimate at the slow corner.
set scan_enable_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Routed tree nets read up to 1.2 times their placement estimate, so 0.55 ns keeps them within the 0.7 ns limit.
set scan_enable_slew 0.55

# Clock tree
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set memory_clock_cell sg13g2_buf_8
# The placement estimate shows up to 0.2 ns more memory lead than the extracted wires give, so the tree step
# looks for 0.5 ns to keep the 0.3 ns that the memories' hold needs at the fast corner.
set memory_lead_aim 0.6
set memory_lead_accept 0.5
set memory_lead_least 0.3
# The warp table gives data up to 6.52 ns after its clock at the slow corner, so at 6.944 ns its read register
# needs the memory clock at least 0.5 ns ahead of the registers there.
set memory_lead_slow_least 0.5
set memory_lead_tries 40
# Nets that drive the tree's buffers route on a rule of twice the width and spacing (specification, Clock trunk rule)
set clock_trunk_rule {name clock_trunk width *2 spacing *2}
set setup_margin 0.05
set hold_margin 0.1

# Routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set route_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set macro_metal1_keepout 1.0
set antenna_margin 30
set route_time_limit 5400
# Decap
# The tile table holds each tile's charge a cycle in pC and idle logic in pF, from the last sign-off. The target
# follows from the droop limit as a share of the supply, and a tile's shortfall may go to tiles up to the reach
# away. Each cell's capacitance is in pF at the typical corner, wide cell first.
# Each size has its own table. DECAP_TABLE=none leaves the decap out of a first layout, whose power check then gives
# the table.
set decap_table [size_setting {
    vireo_rpu      flow/decap_tiles.csv
    vireo_rpu_p512 flow/decap_tiles_p512.csv
}]
if {[info exists ::env(DECAP_TABLE)]} { set decap_table $::env(DECAP_TABLE) }
set decap_droop_limit 0.10
set decap_supply 1.2
# The derivative's tracker and resampler in the south-west draw up to 1 pC a tile, a share that no 50 um tile's gaps
# can hold, so its shortfall spreads up to 6 tiles away, the least reach at which the whole target is placed.
set decap_spill_reach [size_setting {
    vireo_rpu      3
    vireo_rpu_p512 6
}]
set decap_cells {sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# FFT bit slices
set slice_bits 28
set slice_band 32
set slice_pitch_factor 1.1
# Rows between lanes. At 6 rows the lanes and their clearance close one band, so no spare island fits inside it, and
# at 512 points, where the band is about 1,500 um long, islands for reach then line both of its edges (80 of 165).
# The derivative's 12 rows leave room for one island between lanes.
set slice_lane_gap [size_setting {
    vireo_rpu      6
    vireo_rpu_p512 12
}]
set slice_stage_gap 1
set slice_clearance 12.0
# Lanes of the stage-3-onward columns, each given by its stages and running east. The derivative needs two, since
# its 144 columns do not fit one lane of about 88. The base leaves the packing to the bit-slice script.
set slice_lanes [size_setting {
    vireo_rpu      {}
    vireo_rpu_p512 {{3} {4 5 6 7 8 9}}
}]

# Spots of a memory's read-data registers, in the rows just below its pins, each as {register x y pin_x pin_y} in um
# Each register goes as near its pin as one of the rows allows. Registers already fixed are left out.
proc read_register_plan {block inst} {
    global macro_halo read_register_rows
    set row_height 3.78
    set core [$block getCoreArea]
    set core_bottom [ord::dbu_to_microns [$core yMin]]
    set core_left [ord::dbu_to_microns [$core xMin]]
    set core_right [ord::dbu_to_microns [$core xMax]]
    set box [$inst getBBox]
    set top_row [expr {int(floor(([ord::dbu_to_microns [$box yMin]] - $macro_halo - $core_bottom) / $row_height)) - 1}]
    set row_ends {}
    set targets {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [iterm_place $iterm] pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![register_like $register] || [$register getPlacementStatus] eq "FIRM"} continue
            lappend targets [list $register [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
        }
    }
    set plan {}
    foreach target [lsort -real -index 1 $targets] {
        lassign $target register pin_x pin_y
        set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
        set want [expr {min(max(round(($pin_x - $width / 2.0) / 0.48) * 0.48, $core_left), $core_right - $width)}]
        set spot ""
        for {set row $top_row} {$row > $top_row - $read_register_rows} {incr row -1} {
            set free [expr {[dict exists $row_ends $row] ? [dict get $row_ends $row] : $core_left}]
            set x [expr {max($want, $free)}]
            if {$spot eq "" || abs($x - $want) < abs([lindex $spot 1] - $want)} { set spot [list $row $x] }
        }
        lassign $spot row x
        set y [expr {$core_bottom + $row * $row_height}]
        dict set row_ends $row [expr {$x + $width}]
        lappend plan [list $register $x $y $pin_x $pin_y]
    }
    return $plan
}

# Boxes of the bit-slice columns from the registers of the FFT step's site list
# Only the listed registers count. The line gates' clock gates and the tie cells of the ring words carry the
# registers' names too, but the placer puts them where it likes. Registers that share a left edge form one column
# where they stack row on row, so two lanes that start at the same x give two columns, not one box across the gap.
proc fft_columns {block} {
    global build
    if {![file exists $build/fft_sites.csv]} { error "fft columns: no site list $build/fft_sites.csv" }
    set file [open $build/fft_sites.csv]
    gets $file
    set stacks {}
    while {[gets $file line] >= 0} {
        set name [lindex [split $line ,] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "fft columns: $name of the site list is not in the layout" }
        set box [$inst getBBox]
        dict lappend stacks [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    close $file
    set columns {}
    dict for {x boxes} $stacks {
        set column {}
        foreach box [lsort -integer -index 1 $boxes] {
            lassign $box x0 y0 x1 y1
            if {[llength $column] && $y0 <= [lindex $column 3]} {
                lassign $column cx0 cy0 cx1 cy1
                set column [list [expr {min($cx0, $x0)}] $cy0 [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
                continue
            }
            if {[llength $column]} { lappend columns $column }
            set column $box
        }
        lappend columns $column
    }
    if {[llength $columns] == 0} { error "fft columns: the site list names no register" }
    return $columns
}

proc find_macros {block} {
    global macro_roles
    set macro {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {u_([a-z0-9]+)_ram\.u_macro$} $name -> role] || $role ni $macro_roles} {
            error "macros: no place is planned for $name ([[$inst getMaster] getName])"
        }
        if {[dict exists $macro $role]} {
            error "macros: two instances take the role $role"
        }
        dict set macro $role $inst
    }
    if {[dict size $macro] != [llength $macro_roles]} {
        error "macros: found [dict keys $macro], expected $macro_roles"
    }
    return $macro
}

# Hold the spare flops' size, or free them for the clock tree builder
# A spare flop drives the next scan flop's input, and the slew repair would resize it for that wire, which takes it
# out of the islands' planned mix. The builder refuses a dont_touch flop, so the mark is lifted around the tree.
proc hold_spare_flops {hold} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_flop [$inst getName]]} continue
        $inst setDoNotTouch $hold
        incr count
    }
    if {$count == 0} { error "spares: no spare flop in the layout" }
    puts "spares: $count spare flops [expr {$hold ? {held} : {freed}}]"
}

# Timing views of each corner, the files that sign-off reads
# Cells take the platform's library. The memories take the kit's views, which equal the platform's copy of the
# 64x64 view where it has one, with that copy's output capacitance limit given in the library's unit.
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc liberty_files {corner} {
    global platform kit sram_masters corner_libraries
    lassign [dict get $corner_libraries $corner] cells memories
    set files [list $platform/lib/$cells.lib]
    foreach master $sram_masters { lappend files $kit/sg13g2_sram/lib/${master}_$memories.lib }
    return $files
}

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
    }
}

# Read the platform's layout views, which sign-off reads too; a memory takes the platform's copy where it has one
proc layout_view {name} {
    global kit platform
    if {[file exists $platform/lef/$name.lef]} { return $platform/lef/$name.lef }
    return $kit/sg13g2_sram/lef/$name.lef
}

proc read_layout_views {} {
    global platform sram_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef [layout_view $master]
    }
}

# Read the functional constraints and stop on a name that matches nothing or an endpoint left untimed
proc read_constraints {} {
    global platform
    sta::redirect_string_begin
    set failed [catch {read_sdc constraints/func.sdc} result]
    set messages [sta::redirect_string_end]
    puts $messages
    if {$failed} {
        error "constraints: $result"
    }
    if {[regexp -line {^.*(not found|matches nothing|no match).*$} $messages line]} {
        error "constraints: $line"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $platform/setRC.tcl
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints: check_setup is not clean"
    }
    puts "constraints: read, every endpoint timed"
}

# Connect the supply pins of cells added since the grid, and stop on any that stays open
proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 5} { puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
                incr open
            }
        }
    }
    if {$open > 0} { error "supplies: $open supply pins unconnected" }
    puts "supplies: every supply pin connected"
}

proc load_checkpoint {name} {
    global build
    read_libraries
    read_db $build/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers
}

proc save_checkpoint {name} {
    global build
    write_db $build/$name.odb
    puts "checkpoint: $build/$name.odb"
}

# Time the placed design at both corners
proc report_placed_timing {stage {wires placement}} {
    global build
    if {$wires eq "placement"} { estimate_parasitics -placement }
    set setup [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set file [open $build/$stage.timing.rpt w]
    with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 }
    puts $file $paths
    with_output_to_variable paths { report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 }
    puts $file $paths
    close $file
    puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $setup $tns $hold]
    return [list $setup $tns $hold]
}

# Name and place of a database pin, as the timer knows it
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rising clock arrival at a pin in ns, midway between early and late, or empty where no clock arrives
proc pin_arrival {name corner {clock clk}} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# Mean rising clock arrival over the registers' clock pins at one corner, in ns
proc register_clock_mean {clock corner} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [$master findMTerm CLK] eq "NULL"} continue
        set arrival [pin_arrival [$inst getName]/CLK $corner $clock]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "clock tree: no register clock pin has an arrival of $clock at the $corner corner" }
    expr {$sum / $count}
}

# Registers on the ports' data paths, found by walking the netlist through logic from each port
# The walk stops at registers, clock gates and macros, and scan and reset controls are left out, since they reach every flop.
proc register_like {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    set seen {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk rst_n scan_en scan_mode}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set input [expr {[$bterm getIoType] eq "INPUT"}]
                if {$input == [$iterm isOutputSignal]} continue
                if {[register_like $inst]} {
                    if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm GCLK] eq "NULL" && [$mterm getName] in {D SCD Q Q_N}} {
                        dict set found $inst 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    if {$input != [$other isOutputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend queue [$other getNet] }
                }
            }
        }
    }
    dict keys $found
}

# Report the built tree: its cells and fanout, the memories' lead and the port registers' spread at both corners
proc report_clock_tree {stage macro memory_clocks {strict 1}} {
    global build memory_lead_least memory_lead_slow_least
    set lines {}
    set buffers 0
    set widest 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        incr buffers
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    }
    lappend lines [format "tree: %d driven clock nets, largest fanout %d" $buffers $widest]

    set port_registers [port_registers]

    set misses 0
    foreach corner {slow fast} {
        set mean [register_clock_mean clk $corner]
        lappend lines [format "%s: mean register clock arrival %.3f ns" $corner $mean]
        dict for {role pins} $memory_clocks {
            set inst [dict get $macro $role]
            foreach pin $pins {
                set name [iterm_name [lindex $pin 0]]
                set lead [expr {$mean - [pin_arrival $name $corner]}]
                lappend lines [format "%s: %-9s %-5s leads the registers by %.3f ns" $corner $role [[[lindex $pin 0] getMTerm] getName] $lead]
                if {$corner eq "fast" && $lead < $memory_lead_least} { incr misses }
                if {$corner eq "slow" && $lead < $memory_lead_slow_least} { incr misses }
            }
        }
        set worst 0.0
        set worst_name ""
        foreach inst $port_registers {
            set arrival [pin_arrival [iterm_name [$inst findITerm CLK]] $corner]
            if {$arrival eq ""} continue
            if {abs($arrival - $mean) > abs($worst)} { set worst [expr {$arrival - $mean}]; set worst_name [$inst getName] }
        }
        lappend lines [format "%s: %d port registers, farthest %+.3f ns from the mean (%s)" $corner [llength $port_registers] $worst $worst_name]
    }
    set file [open $build/$stage.clock.rpt w]
    foreach line $lines { puts $file $line; puts "clock tree: $line" }
    close $file
    if {$misses} {
        set text "clock tree: $misses memory clock pins lead by less than $memory_lead_least ns at the fast corner or\
            $memory_lead_slow_least ns at the slow corner"
        if {$strict} { error $text }
        puts "MISS  $text"
    }
}

# Count the markers in a router report, which holds one violation header a marker
proc drc_marker_count {file} {
    if {![file exists $file]} { return 0 }
    set stream [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Memory clock pins by role, each as {pin net}
proc memory_clock_pins {macro} {
    set pins {}
    dict for {role inst} $macro {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} { dict lappend pins $role [list $iterm [$iterm getNet]] }
        }
    }
    return $pins
}

# Extraction of the routed wires
# Sign-off reads the routed DEF into OpenROAD and extracts it there on the kit's rules with the kit's via resistances,
# then scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The router's own extractor gives
# about 4% more capacitance on the same DEF and rules, so the ECO, the final timing and the views hand the DEF to
# OpenROAD (flow/extract.tcl, run by the command in EXTRACT) and read back what it writes.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Post-route ECO
set eco_modes {func constraints/func.sdc shift constraints/shift.sdc}
# Hold is repaired to 0.03 ns here rather than to hold_margin. The extracted wires leave little to foresee, and the
# repair also pads the ends that meet its margin narrowly, so a wider margin adds buffers far beyond the misses.
set eco_hold_margin 0.03
# Setup is repaired wherever it has less than 0.15 ns (about 2% of the grade's period). Detailed routing detours
# round the memories, so the routed wires come out longer than the global route's estimate that the earlier
# repairs saw, and the last repair needs that margin to stay clear of sign-off's reading.
set eco_setup_margin 0.15

# Read one mode's constraints into its own scenes, with the checks of read_constraints
proc read_mode_constraints {mode file} {
    set_mode $mode
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} result]
    set messages [sta::redirect_string_end]
    puts $messages
    if {$failed} {
        error "constraints $mode: $result"
    }
    if {[regexp -line {^.*(not found|matches nothing|no match).*$} $messages line]} {
        error "constraints $mode: $line"
    }
    set_propagated_clock [all_clocks]
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints $mode: check_setup is not clean"
    }
    puts "constraints $mode: read, every endpoint timed"
}

# Extract the routed wires and write one SPEF a corner, named PREFIX_CORNER.spef
proc extract_corners {prefix} {
    global capacitance_scale
    if {![info exists ::env(EXTRACT)]} { error "parasitics: EXTRACT names no extraction command" }
    write_def $prefix.extract.def
    set ::env(EXTRACT_DEF) $prefix.extract.def
    set ::env(EXTRACT_SPEF) $prefix.spef
    file delete $prefix.spef
    if {[catch { exec {*}$::env(EXTRACT) flow/extract.tcl >@ stdout 2>@ stderr } result]} {
        error "parasitics: extraction failed: $result"
    }
    file delete $prefix.extract.def
    if {![file exists $prefix.spef]} { error "parasitics: extraction wrote no [file tail $prefix].spef" }

    # Scale the capacitance unit of the header, which scales every capacitance of the file
    set stream [open $prefix.spef]
    set text [read $stream]
    close $stream
    file delete $prefix.spef
    set files {}
    dict for {corner scale} $capacitance_scale {
        set copy $text
        if {[regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT $scale PF" copy] != 1} {
            error "parasitics: [file tail $prefix].spef has no capacitance unit of 1 PF"
        }
        dict set files $corner ${prefix}_$corner.spef
        set stream [open [dict get $files $corner] w]
        puts -nonewline $stream $copy
        close $stream
    }
    return $files
}

# Read each scene's parasitics and stop on a net with loads that has none
# Macro outputs that drive nothing are listed as unannotated too, so only drivers of nets with loads count.
proc read_corner_parasitics {scenes files} {
    dict for {scene place} $scenes {
        read_spef -corner $scene [dict get $files [lindex $place 1]]
    }
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        error "parasitics: report_parasitic_annotation gave no count"
    }
    set missing 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "parasitics: unannotated driver $name is unknown" }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        if {$missing < 5} { puts "parasitics: $name drives a net with no parasitics" }
        incr missing
    }
    if {$missing} { error "parasitics: $missing drivers of loaded nets have none" }
    puts "parasitics: read for [dict size $scenes] scenes, $listed unannotated drivers and none with loads"
}

# Worst slack and total negative slack of setup and hold in ns, and the slew, capacitance and fanout violations, by scene
proc scene_figures {scenes} {
    set figures {}
    dict for {scene place} $scenes {
        set handle [sta::find_scene $scene]
        set row {}
        foreach {check delay} {setup max hold min} {
            set worst [sta::worst_slack_scene $handle $delay]
            if {abs($worst) > 1e-6} { error "timing: no $check path in scene $scene" }
            dict set row ${check}_wns [expr {$worst * 1e9}]
            dict set row ${check}_tns [expr {[sta::total_negative_slack_scene_cmd $handle $delay] * 1e9}]
        }
        foreach {kind option} {slew -max_slew cap -max_capacitance fanout -max_fanout} {
            with_output_to_variable text { report_check_types $option -violators -scenes $scene }
            dict set row $kind [regexp -all -line {\(VIOLATED\)\s*$} $text]
        }
        dict set figures $scene $row
    }
    return $figures
}

# Worst setup (max) or hold (min) slack over the scenes, in seconds
proc worst_scene_slack {scenes delay} {
    tcl::mathfunc::min {*}[lmap scene [dict keys $scenes] { sta::worst_slack_scene [sta::find_scene $scene] $delay }]
}

# Masters by cell and pins by net, to find what a repair changed
proc layout_snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

# Cells added, removed, resized and moved, and the nets whose pins changed, since a snapshot
proc layout_changes {snapshot} {
    lassign $snapshot cells nets
    lassign [layout_snapshot] now_cells now_nets
    set changes [dict create added {} removed {} resized {} moved {} nets {}]
    dict for {name place} $now_cells {
        if {![dict exists $cells $name]} {
            dict lappend changes added $name
        } elseif {[lindex [dict get $cells $name] 0] ne [lindex $place 0]} {
            dict lappend changes resized $name
        } elseif {[dict get $cells $name] ne $place} {
            dict lappend changes moved $name
        }
    }
    dict for {name place} $cells {
        if {![dict exists $now_cells $name]} { dict lappend changes removed $name }
    }
    dict for {name pins} $now_nets {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict lappend changes nets $name }
    }
    return $changes
}
