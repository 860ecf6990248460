# Layout picture

set design $::env(DESIGN)
set build build/$design
source flow/kit.tcl
source flow/$design.cfg.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]
read_db $build/$stage.odb

# Cells, macros and pins, without the supply grid and the M6 bands
save_image -resolution $image_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $build/layout_$stage.png
puts "image: wrote $build/layout_$stage.png"
