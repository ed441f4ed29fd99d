# bvh_sort floorplan: slices in the quadrants, spine, keep-out, reorder buffer, pins and taps

source flow/common.tcl
read_technology
read_libraries SS
read_verilog $build/1_synth.v
link_design bvh_sort

# die and core
lassign [die_size bvh_sort] width height
lassign [die_size sort_slice] slice_width slice_height
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set block [ord::get_db_block]
source $platform/openRoad/make_tracks.tcl

# slices
# One slice layout fills each quadrant, turned so that its pin edge faces the spine and its port
# group lies next to the die's vertical centreline: NW R0, NE MY, SW MX, SE R180.
set core [$block getCoreArea]
set west [microns [$core xMin]]
# place_macro moves a mirrored copy onto the M5 tracks, by up to one pitch, so the eastern column
# starts one pitch inside the core.
set east [expr {[microns [$core xMax]] - $slice_width - 0.048}]
set south [microns [$core yMin]]
set north [expr {[microns [$core yMax]] - $slice_height}]
set spine_bottom [expr {$south + $slice_height}]
set spine_top $north
set quadrants {
  0 {west north R0}
  1 {east north MY}
  2 {west south MX}
  3 {east south R180}
}
set slices 0
foreach inst [instances_of sort_slice] {
  if {![regexp {u_slice(\d)} [$inst getName] -> index]} {
    error "slice [$inst getName] has no index"
  }
  lassign [dict get $quadrants $index] column row orientation
  place_macro -macro_name [$inst getName] -location [list [set $column] [set $row]] -orientation $orientation
  incr slices
}
if {$slices != 4} {
  error "found $slices slices, expected 4"
}

# keep-out for the thermal sensor and process monitor
# It sits in the spine on the horizontal centreline, a third of the width in from the east edge,
# with no cells and no wires on M1 to M7.
set keepout_x [expr {$width * 2.0 / 3.0}]
set keepout_y [expr {$height / 2.0}]
set keepout [list [dbu [expr {$keepout_x - 20}]] [dbu [expr {$keepout_y - 20}]] \
  [dbu [expr {$keepout_x + 20}]] [dbu [expr {$keepout_y + 20}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# The row cutter leaves blockages alone, so rows through an area kept free of cells are split here,
# with a tap's halo of 2 um each side, before taps go in.
proc split_rows {area} {
  set block [ord::get_db_block]
  lassign $area x1 y1 x2 y2
  set halo [dbu 2.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $halo - $x) / $spacing}]
    set east_x [expr {$x + (($x2 + $halo - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {$sites - ($east_x - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
split_rows $keepout

# The 12 um gaps between the slice columns get no rows outside the spine, so that the port buffers
# of the L2 and emitter pins are legalized in the spine above their pins and not in a gap, up to
# 140 um from both their pins and their registers.
set gap_west [dbu [expr {$west + $slice_width}]]
set gap_east [dbu $east]
split_rows [list $gap_west [$core yMin] $gap_east [dbu $spine_bottom]]
split_rows [list $gap_west [dbu $spine_top] $gap_east [$core yMax]]

# reorder buffer
# The two macros face each other across one pin channel in the spine, as the slice's banks do. They
# stand in the spine's north half, so that the L2 front end lies along the south edge: centred, they
# drew the L2 data registers 70 um up the spine, 200 um from their pins, and the inputs missed by
# 48 ps (run top-place-7). Flush with the slice above, their pin channel was closed on three sides
# and the grid could not reach it (PDN-0179), so 6.48 um of rows, more than one M6 strap pitch,
# stay above them.
set channel 8.0
set macro_width 33.25
set macro_height 46.8
set macro_y [expr {$spine_top - 6.48 - $macro_height}]
set macro_x 60.0
foreach inst [instances_of fakeram7_64x256] {
  if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "reorder buffer macro [$inst getName] has no index"
  }
  if {$index == 0} {
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$macro_x + $macro_width + $channel}] $macro_y] -orientation R0
  }
}

foreach inst [concat [instances_of sort_slice] [instances_of fakeram7_64x256]] {
  if {![inside $inst $core]} {
    error "macro [$inst getName] leaves the core"
  }
}

source flow/bvh_sort/pins.tcl

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_stage $build/2_floorplan.odb
