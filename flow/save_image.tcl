# Picture of the placed level (build/LEVEL/place.png)

source flow/common.tcl
read_db $build/3_place.odb

# Supply straps are left out so that the cells show.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/place.png
