# Picture of the placed level (build/LEVEL/place.png)

source flow/common.tcl
read_db $build/3_place.odb

# Supply straps are left out so that the cells show. The viewer skips cells smaller than a
# pixel, so the scale stays at 0.2 um a pixel on both levels.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/place.png
