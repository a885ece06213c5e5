# FFT bit-slice placement

source flow/settings.tcl
load_checkpoint 6_grid
set block [ord::get_db_block]

# Find the scripted registers by name
# Each bit is one flop named u_fft.u_stage<s>.<pipe_q|delay_q|mux_q>[index][bit], index only on the delay line. A
# stage that begins a lane of its own may take its input through active.hop.input_q[bit].
# In a stage of two-word lines, delay_q holds only the end words, delay_q[1] being the one that takes the feedback,
# and line l of L holds its words in active.ring.line_gate[l].<head_q|tail_q>[bit].
set registers {}
set line_words {}
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_fft\.u_stage([0-9]+)\.active\.ring\.line_gate\[([0-9]+)\]\.(head_q|tail_q)\[([0-9]+)\]} $name -> \
            stage line kind bit]} {
        lappend line_words [list $stage $line $kind $bit $inst]
        incr found
        continue
    }
    if {[regexp {^u_fft\.u_stage([0-9]+)\.active\.hop\.input_q\[([0-9]+)\]} $name -> stage bit]} {
        dict set registers $stage input_q $bit $inst
        incr found
        continue
    }
    if {![regexp {^u_fft\.u_stage([0-9]+)\.(pipe_q|delay_q|mux_q)((?:\[[0-9]+\])+)} $name -> stage kind indexes]} continue
    set indexes [regexp -all -inline {[0-9]+} $indexes]
    set bit [lindex $indexes end]
    set column [expr {$kind eq "delay_q" ? "delay_q [lindex $indexes 0]" : $kind}]
    dict set registers $stage $column $bit $inst
    incr found
}
set lines {}
foreach word $line_words {
    lassign $word stage line
    if {![dict exists $lines $stage] || [dict get $lines $stage] <= $line} { dict set lines $stage [expr {$line + 1}] }
}
if {$found == 0} { error "fft: no pipe_q, delay_q or mux_q register found under u_fft.u_stage*" }

# Take the record length from the stages found
# Stage s of 2^n points delays by 2^(n - s) words, and a delay of 8 or more is held as (delay - 2) / 2 two-word lines.
set points_log2 [tcl::mathfunc::max {*}[dict keys $registers]]
foreach stage [lsort -integer [dict keys $registers]] {
    set depth [expr {1 << ($points_log2 - $stage)}]
    set expected [expr {$depth >= 8 ? ($depth - 2) / 2 : 0}]
    set count [expr {[dict exists $lines $stage] ? [dict get $lines $stage] : 0}]
    if {$stage > 2 && $count != $expected} {
        error "fft: stage $stage of a 2^$points_log2-point FFT should hold $expected two-word lines, found $count"
    }
    if {$count} {
        if {![dict exists $registers $stage "delay_q 1"]} {
            error "fft: stage $stage has two-word lines but no delay_q\[1\]"
        }
        puts "fft: stage $stage holds $count two-word lines"
    }
}
puts "fft: $found scripted registers in stages [lsort -integer [dict keys $registers]] of a 2^$points_log2-point FFT"

# Pair each line's tail with its head
# Line l takes the delay line's indexes 3 + 2l (tail) and 2 + 2l (head), so every shift from tail to head is one
# column long and the head multiplexer spreads along the heads. delay_q[0] and delay_q[1] keep indexes 0 and 1,
# beside the butterfly. The multiplexer's path into delay_q[0] ends at a register with most of a cycle spare, while
# the butterfly path from delay_q[0] is the stage's tightest, so the multiplexer takes the long wire. delay_q[1]
# sits there too, because it takes the feedback from the butterfly and drives every tail anyway.
foreach word $line_words {
    lassign $word stage line kind bit inst
    set index [expr {2 * $line + ($kind eq "head_q" ? 2 : 3)}]
    dict set registers $stage "delay_q $index" $bit $inst
}

# Order each stage's columns along the data flow
# The delay line runs from its far end to index 0 beside the butterfly, then the commutator and pipeline registers.
# A delay line longer than a band folds into bands of 32 columns; the last band takes pipe_q and mux_q. An input
# register stands ahead of the stage's first band.
set widest 0
dict for {stage columns} $registers {
    dict for {column bits} $columns {
        dict for {bit inst} $bits {
            set widest [expr {max($widest, [ord::dbu_to_microns [[$inst getMaster] getWidth]])}]
        }
    }
}
set pitch [expr {ceil($slice_pitch_factor * $widest / 0.48) * 0.48}]
set row_height 3.78
set bands {}
foreach stage [lsort -integer [dict keys $registers]] {
    set columns [dict get $registers $stage]
    set depth 0
    foreach column [dict keys $columns] {
        if {[lindex $column 0] eq "delay_q"} { set depth [expr {max($depth, [lindex $column 1] + 1)}] }
    }
    set line {}
    for {set index [expr {$depth - 1}]} {$index >= 0} {incr index -1} { lappend line [list delay_q $index] }
    set tail {}
    foreach column {mux_q pipe_q} {
        if {[dict exists $columns $column]} { lappend tail $column }
    }
    if {[dict exists $columns input_q]} { lappend bands [list $stage input_q] }
    while {[llength $line] > $slice_band} {
        if {[dict exists $lines $stage] && [lindex $line $slice_band 1] % 2 == 0 && [lindex $line $slice_band 1] >= 2} {
            error "fft: stage $stage folds between a tail and its head at delay_q index [lindex $line $slice_band 1]"
        }
        lappend bands [list $stage [lrange $line 0 [expr {$slice_band - 1}]]]
        set line [lrange $line $slice_band end]
    }
    lappend bands [list $stage [concat $line $tail]]
}

# Bound the slice area by the macros
# Lanes start below the north wall, between the west-edge memories and the east edge, and must stay above the spectrum.
set macro [find_macros $block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
proc box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
lassign [box [dict get $macro delay256]] d256_left d256_bottom d256_right
lassign [box [dict get $macro delay128]] d128_left d128_bottom d128_right
lassign [box [dict get $macro warp]] - - warp_right
lassign [box [dict get $macro window]] - - window_right
lassign [box [dict get $macro spectrum]] - - - spectrum_top
set west [expr {max($warp_right, $window_right) + $slice_clearance}]
set read_rows {}
foreach role {warp window} {
    set plan [read_register_plan $block [dict get $macro $role]]
    if {[llength $plan] == 0} continue
    set right [tcl::mathfunc::max {*}[lmap spot $plan { expr {[lindex $spot 1] + [ord::dbu_to_microns [[[lindex $spot 0] getMaster] getWidth]]} }]]
    set low [tcl::mathfunc::min {*}[lmap spot $plan { lindex $spot 2 }]]
    set high [expr {[tcl::mathfunc::max {*}[lmap spot $plan { lindex $spot 2 }]] + $row_height}]
    lappend read_rows [list $right $low $high]
}
set east [expr {$core_right - 2.0}]
set lane_height [expr {$slice_bits * $row_height}]

# Start a lane east of the west memories' read-data registers where it reaches down beside their rows
proc lane_west {y} {
    global west read_rows lane_height slice_clearance
    set start $west
    foreach rows $read_rows {
        lassign $rows right low high
        if {$y < $high + $slice_clearance && $y + $lane_height > $low - $slice_clearance} {
            set start [expr {max($start, $right + $slice_clearance)}]
        }
    }
    return $start
}
set lane_step [expr {($slice_bits + $slice_lane_gap) * $row_height}]
set top [expr {min($d256_bottom, $d128_bottom) - $slice_lane_gap * $row_height}]

# Pack the stage-3-onward bands into lanes
# Stages 1 and 2 keep their delay lines in memory, so their columns go in a header lane under their own macros.
# With slice_lanes empty the bands fill lanes in order and the lanes snake, first lane eastward. Otherwise each lane
# takes the stages listed for it and runs east.
set capacity [expr {int(($east - $west) / $pitch)}]
set lanes {}
if {[llength $slice_lanes] == 0} {
    set snake 1
    set lane {}
    set used 0
    set previous ""
    foreach band $bands {
        lassign $band stage columns
        if {$stage <= 2} continue
        set gap [expr {$previous ne "" && $previous != $stage ? $slice_stage_gap : 0}]
        if {$used + $gap + [llength $columns] > $capacity} {
            lappend lanes $lane
            set lane {}
            set used 0
            set gap 0
        }
        for {set i 0} {$i < $gap} {incr i} { lappend lane {} }
        foreach column $columns { lappend lane [list $stage $column] }
        incr used [expr {$gap + [llength $columns]}]
        set previous $stage
    }
    lappend lanes $lane
} else {
    set snake 0
    set listed [lsort -integer [concat {*}$slice_lanes]]
    set stages [lsort -integer [lmap stage [dict keys $registers] { expr {$stage > 2 ? $stage : [continue]} }]]
    if {$listed ne $stages} { error "fft: slice_lanes lists stages $listed, the netlist has $stages" }
    set y [expr {$top - $lane_height - $lane_step}]
    foreach stages $slice_lanes {
        set lane {}
        set previous ""
        foreach band $bands {
            lassign $band stage columns
            if {$stage ni $stages} continue
            if {$previous ne "" && $previous != $stage} {
                for {set i 0} {$i < $slice_stage_gap} {incr i} { lappend lane {} }
            }
            foreach column $columns { lappend lane [list $stage $column] }
            set previous $stage
        }
        set room [expr {int(($east - [lane_west $y]) / $pitch)}]
        if {[llength $lane] > $room} {
            error "fft: the lane of stages $stages needs [llength $lane] places, more than the $room of its lane"
        }
        lappend lanes $lane
        set y [expr {$y - $lane_step}]
    }
}

# Stop on an input register that does not begin a lane, since its hop would then cross the lane for nothing
foreach stage [dict keys $registers] {
    if {![dict exists $registers $stage input_q]} continue
    if {[lsearch -exact [lmap lane $lanes { lindex $lane 0 }] [list $stage input_q]] < 0} {
        error "fft: stage $stage has an input register but does not begin a lane"
    }
}

# Build the site list: stage columns, x of the column's left edge, y of the lane's lowest row
set sites {}
set header_y [expr {$top - $lane_height}]
set y [expr {$header_y - $lane_step}]
set eastward 1
foreach lane $lanes {
    if {!$snake} { set eastward 1 }
    set x [expr {$eastward ? [lane_west $y] : $east - $pitch}]
    foreach slot $lane {
        if {[llength $slot]} {
            lappend sites [list {*}$slot $x $y]
            if {$slot eq {3 {delay_q 0}}} { set stage3_input $x }
        }
        set x [expr {$eastward ? $x + $pitch : $x - $pitch}]
    }
    set eastward [expr {!$eastward}]
    set y [expr {$y - $lane_step}]
}
set lowest [expr {$y + $lane_step}]
if {$lowest < $spectrum_top + $macro_channel / 2.0} {
    error [format "fft: the lanes reach down to %.1f um, into the spectrum memory's channel (top %.1f um)" $lowest $spectrum_top]
}

# Report each lane change's hop, from the stage before's output register to the input register, bit to bit
foreach stage [lsort -integer [dict keys $registers]] {
    if {![dict exists $registers $stage input_q]} continue
    set place {}
    foreach site $sites { dict set place [lrange $site 0 1] [lrange $site 2 3] }
    set output [lindex [lsearch -all -inline -index 0 $bands [expr {$stage - 1}]] end 1 end]
    lassign [dict get $place [list [expr {$stage - 1}] $output]] from_x from_y
    lassign [dict get $place [list $stage input_q]] to_x to_y
    lassign [dict get $place [list $stage {delay_q 0}]] butterfly_x
    puts [format "fft: hop from stage %d's %s to stage %d's input_q, %.1f um across and %.1f um down, %.1f um a bit" \
        [expr {$stage - 1}] $output $stage [expr {abs($to_x - $from_x)}] [expr {abs($to_y - $from_y)}] \
        [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
    puts [format "fft: stage %d's input_q lies %.1f um from its delay_q\[0\] at the butterfly" $stage \
        [expr {abs($butterfly_x - $to_x)}]]
}

# Put the header columns where the stages meet
# Stage 1's commutator sits at its memory's east end, next to the channel, and stage 2's columns halfway between it
# and stage 3's butterfly, within the stage-2 memory's span.
set header_x [dict create 1 [expr {$d256_right - $slice_clearance - $pitch}]]
dict set header_x 2 [expr {max($d128_left + $slice_clearance, ([dict get $header_x 1] + $stage3_input) / 2.0)}]
foreach band $bands {
    lassign $band stage columns
    if {$stage > 2} continue
    set x [dict get $header_x $stage]
    if {$stage == 1} { set x [expr {$x - ([llength $columns] - 1) * $pitch}] }
    foreach column $columns {
        lappend sites [list $stage $column $x $header_y]
        set x [expr {$x + $pitch}]
    }
}
puts [format "fft: %d lanes of up to %d columns at %.2f um pitch, from y %.1f down to %.1f um" \
    [llength $lanes] $capacity $pitch [expr {$top}] $lowest]

# Find the row under a site
proc row_at {block x y width} {
    set dbu_x [ord::microns_to_dbu $x]
    set dbu_y [ord::microns_to_dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $dbu_y && [$box xMin] <= $dbu_x && [$box xMax] >= $dbu_x + [ord::microns_to_dbu $width]} {
            return $row
        }
    }
    return ""
}

# Place and fix every bit, bit 0 in the lowest row
set core_bottom [ord::dbu_to_microns [$core yMin]]
set site_file [open $build/fft_sites.csv w]
puts $site_file "instance,x_um,y_um"
set placed 0
foreach site $sites {
    lassign $site stage column x y
    set x [expr {round($x / 0.48) * 0.48}]
    if {![dict exists $registers $stage $column]} continue
    dict for {bit inst} [dict get $registers $stage $column] {
        set row_y [expr {$core_bottom + round(($y - $core_bottom) / $row_height + $bit) * $row_height}]
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set row [row_at $block $x $row_y $width]
        if {$row eq ""} {
            error [format "fft: no free row for %s at (%.2f, %.2f)" [$inst getName] $x $row_y]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
        $inst setPlacementStatus FIRM
        puts $site_file [format "%s,%.3f,%.3f" [$inst getName] $x $row_y]
        incr placed
    }
}
close $site_file
if {$placed != $found} { error "fft: placed $placed of $found registers" }
puts "fft: $placed registers placed and fixed, sites in $build/fft_sites.csv"

save_checkpoint 7_fft
