# Placed layout picture

source flow/settings.tcl

# Read the views and the placed DEF
read_layout_views
read_def $build/vireo_rpu.placed.def

# Draw cells, macros and the Metal5 straps, without the TopMetal1 stripes
save_image -resolution 3.0 \
    -display_option {Layers/Metal5 true} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    -display_option {Layers/Metal1 false} \
    $build/vireo_rpu_placed.png
puts "picture: $build/vireo_rpu_placed.png"
