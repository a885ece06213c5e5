# Layout picture

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
set def [dict get [list placed $build/$design.placed.def routed $build/route/$design.def] $stage]

# Read the views and the DEF
read_layout_views
read_def $def

# Draw cells, macros, signal wires and the Metal5 straps, without the TopMetal1 stripes
# Fill cells are hidden on the routed layout, so the logic stays visible between them.
set options [list -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false}]
if {$stage eq "placed"} {
    lappend options -display_option {Layers/Metal1 false}
} else {
    lappend options -display_option {{Instances/Physical/Fill cell} false}
}
save_image -resolution 3.0 {*}$options $build/${design}_$stage.png
puts "picture: $build/${design}_$stage.png"
