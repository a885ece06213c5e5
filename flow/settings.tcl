# Flow settings

# Paths
set build $::env(FLOW_BUILD)
set design vireo_rpu
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# Memories by master, named after their use
set macro_roles {
    RM_IHPSG13_2P_256x32_c2_bm_bist delay256
    RM_IHPSG13_1P_64x64_c2_bm_bist  delay128
    RM_IHPSG13_1P_256x16_c2_bm_bist window
    RM_IHPSG13_1P_512x32_c2_bm_bist warp
    RM_IHPSG13_2P_512x32_c2_bm_bist spectrum
}
set sram_masters [dict keys $macro_roles]

# Floorplan
set utilization 0.52
set aspect 1.6
set margin_x 7.68
set margin_y 7.56
set macro_channel 40.0
set macro_halo 4.0

# Placement
set placement_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2}

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains 8

# Routing
set signal_layers Metal1-Metal5

# FFT bit slices
set slice_bits 28
set slice_band 32
set slice_pitch_factor 1.25
set slice_lane_gap 6
set slice_stage_gap 2

proc find_macros {block} {
    global macro_roles
    set macro {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $macro_roles $master]} {
            error "macros: no place is planned for [$inst getName] ($master)"
        }
        set role [dict get $macro_roles $master]
        if {[dict exists $macro $role]} {
            error "macros: two instances of $master"
        }
        dict set macro $role $inst
    }
    if {[dict size $macro] != [dict size $macro_roles]} {
        error "macros: found [dict keys $macro], expected [dict values $macro_roles]"
    }
    return $macro
}

proc read_libraries {} {
    global kit sram_masters
    define_corners slow fast
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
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
proc report_placed_timing {stage} {
    global build
    estimate_parasitics -placement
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
