# Global placement

source flow/settings.tcl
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

# Place around the fixed macros and bit slices
global_placement -timing_driven -routability_driven -density $placement_density -skip_io

save_checkpoint 8_global
