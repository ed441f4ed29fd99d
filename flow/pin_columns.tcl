# M7 over the slices at the top: only the pin columns stay open
#
# Over a slice the top routes on M7 alone, since the slice's abstract blocks M1 to M6 and the die's
# edge margin blocks M2 to M6 below it. The track assignment put an L2 or emitter pin net's long M7
# run on any free track of its global-route cell, which was often not its pin's track, and the
# detailed router then stepped from the pin's track to the assigned one on M6 a few um into the
# slice, through the slice's blocked edge and its VSS supply pin: 135 M6 shorts and 16 V6 cut
# spacings in run top-route-3 (l2_rdata[22] from x = 85.072 to 85.584 um at y = 3.344 um). Guides
# in the pin's own column did not help, since the assignment still chose among the column's tracks
# (top-route-4). Here every M7 track over a slice, from the die's edge to the slice's inner edge, is
# blocked by a routing obstruction except the tracks of the pins on that edge and the M7 straps, so
# each pin net has its own track and no other.
#
# The core clock and reset pins are drawn by pins.tcl 0.064 um wide and off the M7 track grid; the
# routed wire on the grid then made a stub that is not a rectangle (6 'Rect Only' markers in
# top-route-3, 3 'M7 may not bend' in sign-off's drc). They are redrawn here on the nearest track at
# the other pins' size, 0.032 by 2.0 um.

# half-width of the opening around a pin's track: the wire's half-width (0.016 um) and the M7
# spacing to a shape wider than 0.033 um (0.072 um, the kit's spacing table), rounded up, so that the
# pin's track stays free and its neighbours are blocked. With 0.080 CUGR found every pin track
# blocked and ran all 582 pin nets sideways in the die's edge margin.
set ::pin_column_half_opening 0.096

proc pin_column_track {x} {
  # M7 tracks of the top: origin and pitch from the database's track grid
  if {![info exists ::pin_column_grid]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
    set xs [$grid getGridX]
    set ::pin_column_grid [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}]]
  }
  lassign $::pin_column_grid origin step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

# the clock and reset pins on the track grid, 0.032 by 2.0 um at the die's edge
proc redraw_edge_pins {names} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      error "port $name has [llength $bpins] pins, expected one"
    }
    set bpin [lindex $bpins 0]
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne "M7"} {
      error "port $name is not one M7 shape"
    }
    set box [lindex $boxes 0]
    set x [pin_column_track [expr {([$box xMin] + [$box xMax]) / 2}]]
    set half [expr {[dbu 0.032] / 2}]
    if {[$box yMin] == [$die yMin]} {
      set y0 [$die yMin]
      set y1 [expr {[$die yMin] + [dbu 2.0]}]
    } elseif {[$box yMax] == [$die yMax]} {
      set y0 [expr {[$die yMax] - [dbu 2.0]}]
      set y1 [$die yMax]
    } else {
      error "port $name does not touch the die's south or north edge"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
    $bpin setPlacementStatus $status
    puts "port $name redrawn on M7 at x = [microns $x] um, [microns $y0] to [microns $y1] um"
  }
}

# obstructions on M7 over each slice, open at its edge's pin tracks and at the M7 straps; returns
# the obstructions made. They are made after the global route, for the track assignment and the
# detailed router only: CUGR counts a pin as an obstacle on its own track, so beside the obstructions
# it found no M7 capacity at the pins and ran them sideways in the edge margin (8,946 units of
# overflow against 662 without them, probes on the top-grt-9 database).
proc block_pin_columns {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set half [dbu $::pin_column_half_opening]
  set made {}
  # strap spans on M7
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach inst [instances_of sort_slice] {
    set slice [$inst getBBox]
    if {[$slice yMax] < $die_middle} {
      set y0 [$die yMin]
      set y1 [$slice yMax]
      set edge [$die yMin]
    } else {
      set y0 [$slice yMin]
      set y1 [$die yMax]
      set edge [$die yMax]
    }
    # openings: pins on this edge over the slice, and straps that cross the span
    set openings {}
    set pins 0
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $m7} continue
          if {[$box yMin] != $edge && [$box yMax] != $edge} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$x < [$slice xMin] || $x > [$slice xMax]} continue
          if {[pin_column_track $x] != $x} {
            error "pin [$bterm getName] at x = [microns $x] um is off the M7 track grid"
          }
          lappend openings [list [expr {$x - $half}] [expr {$x + $half}]]
          incr pins
        }
      }
    }
    foreach strap $straps {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sx1 < [$slice xMin] || $sx0 > [$slice xMax] || $sy1 < $y0 || $sy0 > $y1} continue
      lappend openings [list $sx0 $sx1]
    }
    # A slice without pins on its edge keeps M7 open.
    if {$pins == 0} {
      puts "[$inst getName]: no pins on its edge, M7 left open"
      continue
    }
    set x [$slice xMin]
    set count 0
    foreach opening [lsort -integer -index 0 $openings] {
      lassign $opening low high
      if {$low > $x} {
        lappend made [odb::dbObstruction_create $block $m7 $x $y0 $low $y1]
        incr count
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < [$slice xMax]} {
      lappend made [odb::dbObstruction_create $block $m7 $x $y0 [$slice xMax] $y1]
      incr count
    }
    puts "[$inst getName]: M7 blocked by $count obstructions from [microns $y0] to [microns $y1] um,\
      open at $pins pin tracks and the straps"
  }
  return $made
}

proc unblock_pin_columns {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# global-route guides of the pin nets: the pin's own column over the slice
# CUGR takes some pin nets off their pin's column: it leaves the pin sideways in the die's edge
# margin, where M2 to M6 are blocked, and crosses the slice in a column with another pin's track.
# Each pin net's guides beyond the first global-route gridline past the slice's edge are replaced by
# an M7 guide in the pin's column from the die's edge to the spine's last whole row, and an M6 guide
# along that row to the column where the global route crossed the gridline, with a guide on every
# layer from M3 to M7 there. The guides on the spine's side stay as routed, so that a route that
# turned in the row across the slice's edge keeps that turn. A net whose new guides would not join
# all its pins in one piece keeps its old ones, and is counted.

# guide boxes {routing_level x0 y0 x1 y1} joined: same layer touching, or next layers overlapping;
# and each pin area {x0 y0 x1 y1} touched by a guide
proc guides_joined {boxes areas} {
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  proc find_root {name i} {
    upvar 1 $name parent
    while {$parent($i) != $i} {
      set i $parent($i)
    }
    return $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] li ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] lj bx0 by0 bx1 by1
      if {$li == $lj} {
        set joined [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
      } elseif {abs($li - $lj) == 1} {
        set joined [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
      } else {
        set joined 0
      }
      if {$joined} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    dict set roots [find_root parent $i] 1
  }
  if {[dict size $roots] != 1} {
    return 0
  }
  foreach area $areas {
    lassign $area px0 py0 px1 py1
    set inside 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc pin_column_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set gcell [$block getGCellGrid]
  set xs [$gcell getGridX]
  set ys [$gcell getGridY]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set m6 [[$tech findLayer M6] getRoutingLevel]
  set m7 [[$tech findLayer M7] getRoutingLevel]
  proc cell_span {lines value} {
    for {set i 0} {$i + 1 < [llength $lines]} {incr i} {
      if {$value >= [lindex $lines $i] && $value < [lindex $lines [expr {$i + 1}]]} {
        return [list [lindex $lines $i] [lindex $lines [expr {$i + 1}]]]
      }
    }
    error "no global-route cell at $value"
  }
  set south_edge ""
  set north_edge ""
  foreach inst [instances_of sort_slice] {
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle} {
      set south_edge [expr {$south_edge eq "" ? [$box yMax] : max($south_edge, [$box yMax])}]
    } else {
      set north_edge [expr {$north_edge eq "" ? [$box yMin] : min($north_edge, [$box yMin])}]
    }
  }
  # the gridline past each slice edge, and the spine's last whole row before it
  set south_cut ""
  set north_cut ""
  set south_row ""
  set north_row ""
  for {set i 0} {$i + 1 < [llength $ys]} {incr i} {
    set low [lindex $ys $i]
    set high [lindex $ys [expr {$i + 1}]]
    if {$low <= $south_edge} {
      set south_cut $low
    }
    if {$north_cut eq "" && $high >= $north_edge} {
      set north_cut $high
    }
    if {$south_row eq "" && $low >= $south_edge} {
      set south_row [list $low $high]
    }
    if {$high <= $north_edge} {
      set north_row [list $low $high]
    }
  }
  set rewritten 0
  set kept_old 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(l2|emit)_} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] == [$die yMin]} {
      lassign $south_row row_low row_high
      set cut $south_cut
      set south 1
    } elseif {[$pin yMax] == [$die yMax]} {
      lassign $north_row row_low row_high
      set cut $north_cut
      set south 0
    } else {
      error "pin [$bterm getName] is on neither the south nor the north edge"
    }
    lassign [cell_span $xs $pin_x] col_low col_high
    set old {}
    set kept {}
    set crossing ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      lappend old [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$south} {
        if {$y1 <= $cut} continue
        set y0 [expr {max($y0, $cut)}]
        set crosses [expr {[$box yMin] < $cut}]
      } else {
        if {$y0 >= $cut} continue
        set y1 [expr {min($y1, $cut)}]
        set crosses [expr {[$box yMax] > $cut}]
      }
      lappend kept [list $level [$box xMin] $y0 [$box xMax] $y1]
      if {$crosses} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$crossing eq "" || abs($x - $pin_x) < abs($crossing - $pin_x)} {
          set crossing $x
        }
      }
    }
    set new $kept
    if {$crossing ne ""} {
      lassign [cell_span $xs $crossing] cross_low cross_high
      if {$south} {
        lappend new [list $m7 $col_low [$die yMin] $col_high $row_high]
      } else {
        lappend new [list $m7 $col_low $row_low $col_high [$die yMax]]
      }
      lappend new [list $m6 [expr {min($col_low, $cross_low)}] $row_low [expr {max($col_high, $cross_high)}] $row_high]
      foreach level {3 4 5 6 7} {
        lappend new [list $level $cross_low $row_low $cross_high $row_high]
      }
    }
    # every pin of the net must lie in the new guides, and the guides must form one piece
    set areas [list [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$crossing eq "" || ![guides_joined $new $areas]} {
      incr kept_old
      puts "[$net getName]: the new guides would not join its pins, the global route's stay"
      continue
    }
    $net clearGuides
    foreach entry $new {
      lassign $entry level x0 y0 x1 y1
      set layer [$tech findRoutingLayer $level]
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $layer $box 0
    }
    incr rewritten
  }
  puts "pin nets with guides in their pin's column: $rewritten; left as routed: $kept_old"
  return $rewritten
}
