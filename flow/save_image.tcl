# Picture of a level after placement (place.png) or at the end (final.png)

source flow/common.tcl
set stage 3_place
if {[info exists ::env(FLOW_IMAGE_STAGE)]} {
  set stage $::env(FLOW_IMAGE_STAGE)
}
read_db $build/$stage.odb
set name [dict get {3_place place 6_final final} $stage]

# Supply straps are left out so that the cells show. The viewer skips cells smaller than a
# pixel, so the scale stays at 0.2 um a pixel on both levels.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/$name.png
