# bvh_sort pins (L2 south, emitter north, APB and test west) and the allocator's fixed registers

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

# The pins keep out of the M7 straps' columns
# Over a slice M7 is the only layer left, so a pin net runs down the column of its pin. Where a strap
# pair took most of a global-route cell's M7 tracks, CUGR ran the nets sideways on M4 in the blocked
# margin to a free column (2,523 overflow, with 65 of the 583 pins in such columns, run top-grt-3).
# Each strap pair's span and 0.6 um on either side, a global-route cell, are left out on both edges,
# and the pins keep six tracks apart.
source flow/bvh_sort/straps.tcl
set core_west [microns [$core xMin]]
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set excluded {}
set strap_spans {}
for {set centre [expr {$core_west + $m7_strap_offset}]} {$centre < $width} \
    {set centre [expr {$centre + $m7_strap_pitch}]} {
  set low [expr {$centre - $m7_strap_width / 2.0}]
  set high [expr {$low + $pair_width}]
  lappend strap_spans [list $low $high]
  foreach edge {top bottom} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0.0, $low - 0.6)}] \
      [expr {min($width, $high + 0.6)}]]
  }
}
foreach column [slice_centre_columns] {
  set low [expr {[centre_pair_first $column] - $m7_strap_width / 2.0}]
  set high [expr {$low + $pair_width}]
  lappend strap_spans [list $low $high]
  foreach edge {top bottom} {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {$low - 0.6}] [expr {$high + 0.6}]]
  }
}
# Once the grid is built (the placement stage), each drawn M7 strap must lie in a span above.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set low [microns [$box xMin]]
      set high [microns [$box xMax]]
      set inside 0
      foreach span $strap_spans {
        if {$low >= [lindex $span 0] - 0.001 && $high <= [lindex $span 1] + 0.001} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "M7 strap of [$net getName] at $low to $high um lies outside the straps that pins.tcl expects"
      }
    }
  }
}

# Three tracks apart, CUGR still ran 78 of the 583 pin nets sideways below M7 in the die-edge margin
# rows, and the detailed router left 331 M6 shorts there with the slices' supply pins (top-route-2).
# In global-route probes on the same database (96 such nets at three tracks), six tracks apart left
# 29, ten left 7, and six with pins 2 um long on M7 left none (top-grt-6).
set_pin_length -ver_length 2.0
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 6 -min_distance_in_tracks {*}$excluded

# grant and credit registers
# The grant registers merge the allocator's grants with the emit stage's grants of DRAIN, 200 um away.
# Left free, they were drawn to the slices' grant pins, far from both. They are fixed a quarter of the
# way from the allocator towards the emit stage, because the emit stage's grant is ready some 240 ps
# earlier. The credit registers sit with them, between the late credit pins and the credit logic.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}

# flops in a grid from (x, y) upwards, every second row, each on the nearest row that covers it
# and is clear of taps, with two sites to spare, and of flops fixed before (the keep-out has no rows)
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [expr {[$box xMin] - 108}] [expr {[$box xMax] + 108}]]
}
proc anchor_flops {insts x y columns pitch} {
  global rows taken
  set index 0
  foreach inst $insts {
    set want_x [dbu [expr {$x + ($index % $columns) * $pitch}]]
    set want_y [dbu [expr {$y + ($index / $columns) * 0.54}]]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      if {$want_x < [$box xMin] || $want_x + $width > [$box xMax]} continue
      set distance [expr {abs([$box yMin] - $want_y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      set free 1
      set spans {}
      if {[dict exists $taken [$box yMin]]} {
        set spans [dict get $taken [$box yMin]]
      }
      foreach span $spans {
        lassign $span left right
        if {$want_x < $right && $left < $want_x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no row for [$inst getName] at [microns $want_x] [microns $want_y]"
    }
    set box [$best getBBox]
    set spacing [$best getSpacing]
    set site_x [expr {[$box xMin] + (($want_x - [$box xMin] + $spacing - 1) / $spacing) * $spacing}]
    $inst setPlacementStatus PLACED
    $inst setOrient [$best getOrient]
    $inst setLocation $site_x [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$box yMin] [list $site_x [expr {$site_x + $width}]]
    incr index
  }
}

proc mean_location {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + [microns $inst_x]}]
    set y [expr {$y + [microns $inst_y]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set grant {}
set credit {}
set variant {}
set emit {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lane_allocator\.grant_(valid|two|queue)\[} $name]} {
    lappend grant [list $name $inst]
  } elseif {[regexp {^credit_return\[(\d+)\]} $name -> bit]} {
    lappend credit [list $bit $inst]
  } elseif {[regexp {^u_lane_allocator\.variant\[} $name]} {
    lappend variant $inst
  } elseif {[string match u_emit_stage.* $name] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend emit $inst
  }
}

# The floorplan stage places the pins before any cell, so the registers are fixed only in the
# placement stage, after its first placement.
if {[llength $variant] > 0} {
  if {[llength $grant] != 16 || [llength $credit] != 32 || [llength $variant] != 80 || [llength $emit] == 0} {
    error "found [llength $grant] grant, [llength $credit] credit, [llength $variant] variant and\
      [llength $emit] emit registers, expected 16, 32, 80 and some"
  }
  set pitch 2.7
  lassign [mean_location $variant] allocator_x allocator_y
  lassign [mean_location $emit] emit_x emit_y
  set meeting_x [expr {$allocator_x + ($emit_x - $allocator_x) / 4.0}]
  set ordered {}
  foreach entry [lsort -index 0 $grant] {
    lappend ordered [lindex $entry 1]
  }
  anchor_flops $ordered [expr {$meeting_x - 2 * $pitch}] [expr {$allocator_y - 2.16}] 4 $pitch
  set ordered {}
  foreach entry [lsort -integer -index 0 $credit] {
    lappend ordered [lindex $entry 1]
  }
  anchor_flops $ordered [expr {$meeting_x - 4 * $pitch}] [expr {$allocator_y + 1.08}] 8 $pitch
}
