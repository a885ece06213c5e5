# Spare flop clock and shift timing

source flow/settings.tcl
source flow/reset_tree.tcl
set database [expr {[info exists ::env(SPARE_CLOCK_DB)] ? $::env(SPARE_CLOCK_DB) : "$build/route/$design.odb"}]
set spef [expr {[info exists ::env(SPARE_CLOCK_SPEF)] ? $::env(SPARE_CLOCK_SPEF) : "$build/route/$design"}]
set report $build/spare_clock.rpt
set misses 0
set lines {}

proc note {text} {
    global lines
    lappend lines $text
    puts "spare clock: $text"
}
proc miss {text} {
    global misses
    incr misses
    note "MISS  $text"
}

# Load the database with its wires
# The routed database takes the extracted SPEF of each corner, and a placed one leaves SPARE_CLOCK_SPEF empty to
# have its wires estimated from placement.
if {![file isfile $database]} { error "spare clock: no database $database" }
read_libraries
read_db $database
set block [ord::get_db_block]
source $platform/setRC.tcl
if {$spef eq ""} {
    estimate_parasitics -placement
    note "[file tail $database], wires estimated from placement"
} else {
    foreach corner {slow fast} {
        if {![file isfile ${spef}_$corner.spef]} { error "spare clock: no SPEF ${spef}_$corner.spef" }
    }
    read_corner_parasitics {slow {func slow} fast {func fast}} [dict create slow ${spef}_slow.spef fast ${spef}_fast.spef]
    note "[file tail $database], wires from [file tail $spef]_slow.spef and _fast.spef"
}

# Read the shift constraints, which open every gate through scan_en
# The flag propagates the clock as the constraints are read, so the port budgets take their reference register on
# the built tree.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/shift.sdc} result]
set messages [sta::redirect_string_end]
if {$failed || [regexp -line {^.*(not found|matches nothing|no match).*$} $messages line]} {
    puts $messages
    error "spare clock: the shift constraints do not read cleanly"
}
set_propagated_clock [all_clocks]

# Sort the clock pins into spare flops and other registers
set spare_flops {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [$master findMTerm CLK] eq "NULL"} continue
    if {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} { lappend spare_flops $inst } else { lappend registers $inst }
}
if {[llength $spare_flops] == 0} { error "spare clock: $database has no spare flops" }
note "[llength $spare_flops] spare flops, [llength $registers] other registers"

# Compare the spare flops' clock arrival with the other registers'
# A balanced branch brings every spare flop's clock within the tree's skew limit of the registers' mean at each corner.
foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set early Inf
    set late -Inf
    foreach inst $registers {
        set arrival [pin_arrival [$inst getName]/CLK $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    if {$count == 0} { error "spare clock: no register has a clock arrival at the $corner corner" }
    set mean [expr {$sum / $count}]
    set offsets {}
    set unclocked {}
    foreach inst $spare_flops {
        set arrival [pin_arrival [$inst getName]/CLK $corner]
        if {$arrival eq ""} {
            lappend unclocked [$inst getName]
            continue
        }
        lappend offsets [list [$inst getName] [expr {$arrival - $mean}]]
    }
    note [format "%s: registers' mean arrival %.3f ns, spread %+.3f to %+.3f ns" $corner $mean [expr {$early - $mean}] [expr {$late - $mean}]]
    if {[llength $unclocked]} { miss "$corner: [llength $unclocked] spare flops have no clock, such as [lindex $unclocked 0]" }
    if {[llength $offsets] == 0} continue
    set offsets [lsort -real -index 1 $offsets]
    lassign [lindex $offsets 0] first_name first
    lassign [lindex $offsets end] last_name last
    set mean_offset [expr {[tcl::mathop::+ {*}[lmap entry $offsets { lindex $entry 1 }]] / [llength $offsets]}]
    note [format "%s: spare flops %+.3f to %+.3f ns from the mean, %+.3f ns on average (%s earliest, %s latest)" \
        $corner $first $last $mean_offset $first_name $last_name]
    set outside [lmap entry $offsets { expr {abs([lindex $entry 1]) > $clock_max_skew ? [lindex $entry 0] : [continue]} }]
    if {[llength $outside]} {
        miss "$corner: [llength $outside] spare flops arrive over $clock_max_skew ns from the mean, such as [lindex $outside 0]"
    } else {
        note "ok    $corner: every spare flop arrives within $clock_max_skew ns of the mean"
    }
}

# Time the shift paths into and out of the spare flops
# Each spare flop must have a setup and a hold check on its scan input, and start one on the next flop of its chain.
set into [lmap inst $spare_flops { sta::find_pin [$inst getName]/SCD }]
set from [lmap inst $spare_flops { sta::find_pin [$inst getName]/CLK }]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        foreach {way option pins} [list into -to $into out_of -from $from] {
            with_output_to_variable text {
                report_checks $option $pins -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -format end -digits 4 -no_line_splits
            }
            set ends [reset_tree_ends $text]
            set expected [expr {$way eq "into" ? [llength $into] : [llength $from]}]
            if {[dict size $ends] < $expected} {
                miss "$corner $check: [dict size $ends] shift paths $way the spare flops, fewer than their $expected"
                continue
            }
            set worst [tcl::mathfunc::min {*}[lmap {name end} $ends { lindex $end 2 }]]
            set text [format "%s %s: %d shift paths %s the spare flops, worst slack %.3f ns" $corner $check [dict size $ends] \
                [string map {_ " "} $way] $worst]
            if {$worst < 0} { miss $text } else { note "ok    $text" }
        }
    }
}

set file [open $report w]
foreach line $lines { puts $file $line }
close $file
puts "spare clock: written to $report"
if {$misses} {
    puts "spare clock: FAIL, $misses missed"
    exit 1
}
puts "spare clock: PASS"
