# bvh_sort pins: L2 south over the south-west slice, emitter north, APB and test west

set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
lassign [die_size sort_slice] slice_width slice_height
set margin 2.16

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The L2 and emitter pins run on M7 over the western slices, which leave M7 free.
set over_slice [list [expr {$margin + 20}] [expr {$margin + $slice_width - 20}]]
set_io_pin_constraint -pin_names [ports_matching {l2_*}] -region bottom:[join $over_slice -]
set_io_pin_constraint -pin_names [ports_matching {emit_*}] -region top:[join $over_slice -]

# APB, its clock and reset, and the test pins enter the spine's west end.
set core [$block getCoreArea]
set spine_bottom [expr {[microns [$core yMin]] + $slice_height}]
set spine_top [expr {[microns [$core yMax]] - $slice_height}]
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* test_mode}] \
  -region left:[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]

# The core clock and reset come up through the gap between the southern slices.
set gap_middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
place_pin -pin_name clk -layer M7 -location [list $gap_middle 0] -pin_size {0.064 0.4}
place_pin -pin_name rst_n -layer M7 -location [list [expr {$gap_middle + 2.0}] 0] -pin_size {0.064 0.4}

place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 2 -min_distance_in_tracks
