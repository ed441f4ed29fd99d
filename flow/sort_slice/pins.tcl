# sort_slice pins on the spine edge (south in the R0 copy)

# The port group takes the east end of the south edge, so that the four copies' groups meet near
# the top's vertical centreline. The clock enters at the middle of the edge to halve its insertion.
# Pins stay on M5 alone: a mirrored copy can put one layer's pins on the top's tracks, not two.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set group_length 80.0
set group_end [expr {$width - 1.08}]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ne "clk"} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins \
  -region bottom:[expr {$group_end - $group_length}]-$group_end
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2.0}] 0] -pin_size {0.024 0.4}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
