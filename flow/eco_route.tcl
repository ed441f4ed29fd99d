# Route of the top's ECO: guides for the nets without wires, then their detailed route
#
# eco.tcl repaired the routed top and took the wires off every net whose pins changed or moved, off
# its neighbours' nets and off the nets of the detailed route's last violations. Here every other
# signal net loses its wires too, and the detailed router routes the whole top again on the guides.
# Each L2 and emitter pin net gets its pin's column again, and M7 over the slices is blocked beside
# the pin tracks while the router runs (flow/pin_columns.tcl).
#
# Why no wire is kept: with the old wires kept (run top-eco-2), the route's third pass stopped on
# DRT-1231 at a scan flop's SI pin (u_lane_allocator.g_queue[5].slots[53]) whose net the ECO had not
# touched. The router raises it when none of a pin's access points lies in the routing window that
# holds the pin; a kept wire still ends where the old route's pin access put it, and the pin access
# computed on the repaired placement need not offer that point. The retry then started the route
# from its first pass (13,359 and 936 violations after passes 1 and 2, then 14,342 after the retry's
# first pass). A route with no wire kept takes every pin from the new pin access.

source flow/common.tcl
source flow/corners.tcl
# The ECO round: 5_2_eco (flow/eco.tcl), or 5_3_eco at the top (flow/eco_second.tcl), by
# FLOW_ECO_STAGE. The first round's reports keep the suffix _eco.
set eco_stage 5_2_eco
if {[info exists ::env(FLOW_ECO_STAGE)] && $::env(FLOW_ECO_STAGE) ne ""} {
  set eco_stage $::env(FLOW_ECO_STAGE)
}
set report_suffix [expr {$eco_stage eq "5_2_eco" ? "eco" : $eco_stage}]
open_stage_corners $build/${eco_stage}_repaired.odb
set block [ord::get_db_block]
file mkdir $build/reports
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_thread_count $::env(FLOW_THREADS)

source flow/pin_columns.tcl

# The keep-out: an obstruction with the same box on every routing layer (the architecture's
# keep-out, blocked from M1 to M7). A guide box that it cuts across, from one side to the other,
# joins its pins only through it; in the first round's route (run top-eco-6) two nets boxed
# straight over it from a cell below it to a wire buffer above it (net15793, net15799) ended that
# route and the next round's on 6 shorts with the keep-out, the router having left the guide
# inside it. Such a net's box is widened round the keep-out on its nearer side, by a corridor of
# detour_cells global-route cells.
set detour_cells 8
proc keepout_boxes {block top_level} {
  set levels {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
    dict lappend levels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getRoutingLevel]
  }
  set boxes {}
  dict for {box found} $levels {
    set whole 1
    for {set level 1} {$level <= $top_level} {incr level} {
      if {$level ni $found} {
        set whole 0
      }
    }
    if {$whole} {
      lappend boxes $box
    }
  }
  return $boxes
}
# the axis along which a keep-out {x0 y0 x1 y1} cuts a box across: "y" when it spans the box's
# width, less a cell at each side, and lies inside its height; "x" the other way round; else ""
proc keepout_cut {box keepout cell} {
  lassign $box x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  if {$kx0 < $x0 + $cell && $kx1 > $x1 - $cell && $ky0 > $y0 && $ky1 < $y1} {
    return y
  }
  if {$ky0 < $y0 + $cell && $ky1 > $y1 - $cell && $kx0 > $x0 && $kx1 < $x1} {
    return x
  }
  return ""
}

# guides of the nets without wires
# A new global route at the top stopped on nets that CUGR left without a route (GRT-0076): with the
# last detailed route's access points stored, on a net from an old cell to a new hold buffer; with
# them cleared, on a macro's output net beside its new hold buffer (trials on the top-route-3 and
# top-route-5 databases). So there is no global route here. The database keeps the detailed route's
# guides: a net without wires keeps them where they still join all its pins, and a new or changed
# net gets a guide on every layer over its pins' box, widened by a global-route cell on each side.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set gcell [$block getGCellGrid]
set grid_x [$gcell getGridX]
set grid_y [$gcell getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
# the gridline at or below a value, and the one at or above it, each moved out by one cell
proc grid_out {lines value direction} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  if {$direction < 0} {
    return [lindex $lines [expr {max(0, $index - 1)}]]
  }
  if {[lindex $lines $index] < $value} {
    incr index
  }
  return [lindex $lines [expr {min([llength $lines] - 1, $index + 1)}]]
}
set levels {}
for {set level 1} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
  lappend levels $level
}
set keepouts [keepout_boxes $block [llength $levels]]
set cell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
puts "keep-outs blocked on every routing layer: [llength $keepouts] ([join $keepouts {, }])"
set detoured 0
set recut 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires taken off the nets that the ECO had left routed: $destroyed"
set unwired 0
set kept 0
set boxed 0
set long 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr unwired
  set areas {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cut 0
  foreach box $boxes {
    foreach keepout $keepouts {
      if {[keepout_cut [lrange $box 1 4] $keepout $cell] ne ""} {
        set cut 1
      }
    }
  }
  if {$cut} {
    incr recut
  } elseif {[llength $boxes] && [guides_joined $boxes $areas]} {
    incr kept
    continue
  }
  set x0 [lindex $areas 0 0]
  set y0 [lindex $areas 0 1]
  set x1 [lindex $areas 0 2]
  set y1 [lindex $areas 0 3]
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    set x0 [expr {min($x0, $ax0)}]
    set y0 [expr {min($y0, $ay0)}]
    set x1 [expr {max($x1, $ax1)}]
    set y1 [expr {max($y1, $ay1)}]
  }
  set x0 [grid_out $grid_x $x0 -1]
  set y0 [grid_out $grid_y $y0 -1]
  set x1 [grid_out $grid_x $x1 1]
  set y1 [grid_out $grid_y $y1 1]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    switch [keepout_cut [list $x0 $y0 $x1 $y1] $keepout $cell] {
      y {
        if {($x0 + $x1) / 2 - $kx0 <= $kx1 - ($x0 + $x1) / 2} {
          set x0 [expr {max([$die xMin], $kx0 - $detour_cells * $cell)}]
        } else {
          set x1 [expr {min([$die xMax], $kx1 + $detour_cells * $cell)}]
        }
        incr detoured
      }
      x {
        if {($y0 + $y1) / 2 - $ky0 <= $ky1 - ($y0 + $y1) / 2} {
          set y0 [expr {max([$die yMin], $ky0 - $detour_cells * $cell)}]
        } else {
          set y1 [expr {min([$die yMax], $ky1 + $detour_cells * $cell)}]
        }
        incr detoured
      }
    }
  }
  if {$x1 - $x0 + $y1 - $y0 > [dbu 40]} {
    incr long
  }
  $net clearGuides
  foreach level $levels {
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $level] $box 0
  }
  incr boxed
}
puts "nets to route: $unwired; $kept keep the detailed route's guides, $boxed get a box over their pins\
  ($long of them longer than 40 um, half-perimeter); $recut had guides cut across by a keep-out,\
  $detoured boxes widened round one"
pin_column_guides
set pin_obstructions [block_pin_columns]

step_done "guides"

detailed_route -output_drc $build/reports/route_drc_$report_suffix.rpt -verbose 1
step_done "detailed route"
unblock_pin_columns $pin_obstructions
check_antennas -report_file $build/reports/antenna_$report_suffix.rpt

write_stage $build/$eco_stage.odb
