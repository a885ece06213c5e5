# Global placement

source flow/settings.tcl
source flow/reset_tree.tcl
load_checkpoint 7_ports
set block [ord::get_db_block]

# Pad the FFT's dense cones where the size asks for it
# A cone is the logic behind a twiddle table's register, a product register or a ring's delay_q[0], back to the
# registers that feed it.
if {$fft_cone_padding > 0} {
    set cone {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_fft\.u_stage[0-9]+\.(active\.twiddle\.u_multiply\.(twiddle_q|product_[a-z_]+_q)|delay_q\[0\])} $name]} continue
        set queue [list [[$inst findITerm D] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[dict exists $cone $cell] || [register_like $cell]} continue
            dict set cone $cell 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { lappend queue [$iterm getNet] }
            }
        }
    }
    set_placement_padding -instances [dict keys $cone] -left $fft_cone_padding -right $fft_cone_padding
    puts "global place: [dict size $cone] cells of the FFT's tables, multipliers and ring multiplexers padded by\
        $fft_cone_padding site a side"
}

# Keep the reset root and scan enable whole
# The placer's timing repair would buffer both nets, and the spare step, the scan stitch and the reset tree each
# take its net as one. The marks are lifted once the placement is checked, since those steps rewire the nets.
set reset_root [lindex [reset_tree_root $block] 0]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
foreach net [list $reset_root $scan_enable] {
    $net setDoNotTouch 1
    set_dont_touch [get_nets [$net getName]]
}
puts "global place: [$reset_root getName] and [$scan_enable getName] ($scan_enable_loads loads) kept dont_touch"

# Place around the fixed macros, bit slices and pins
global_placement {*}$placement_aims -density $placement_density

# Check the kept nets
lassign [reset_tree_root $block] root traced tied
if {[$root getName] ne [$reset_root getName]} {
    error "global place: the reset trace now ends on [$root getName], not on [$reset_root getName]"
}
if {[llength [$scan_enable getITerms]] != $scan_enable_loads} {
    error "global place: scan_en drives [llength [$scan_enable getITerms]] pins, not $scan_enable_loads"
}
puts "global place: the reset trace finds one root, [$root getName], for $traced pins; scan_en keeps its $scan_enable_loads loads"
foreach net [list $reset_root $scan_enable] {
    unset_dont_touch [get_nets [$net getName]]
    $net setDoNotTouch 0
}
report_placed_timing 8_global

save_checkpoint 8_global
