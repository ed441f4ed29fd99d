# Incremental ECO round, route: only the nets that the round changed, every other wire kept
#
# flow/eco_route.tcl routes the whole top again after an ECO round, and that moved the parasitics of
# nets that the round had not touched (run top-eco-4: the emitter's beat[194] paths lost 26.3 ps on
# them). Here the wires come off only:
# - the nets that the round changed (its pins, or an instance on it new, resized or moved), as
#   listed by flow/eco_third.tcl and flow/eco_retime.tcl;
# - the signal nets of the old cells beside a changed instance (same row or the rows above and
#   below, within 0.5 um), since a kept wire ends where the old pin access put it and the pin
#   access on the new placement need not offer that point (DRT-1231 in run top-eco-2, on a scan
#   flop's SI net that the round had not touched). Clock nets of such neighbours keep their wires;
# - the nets named in 5_4_eco_route_extra_nets.txt: when the router stops on DRT-1231 all the same,
#   this stage appends the pin's net there and stops with exit code 3, and the make file runs it
#   again (at most three times).
# The detailed router keeps every net that still has wires in its first three passes (its
# incremental mode, taken when any net has wires) and routes the others; later passes mend what is
# left anywhere. Nets without wires get the detailed route's guides where those still join their
# pins, or a box over their pins on every layer, as in flow/eco_route.tcl.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
open_stage_corners $build/5_4_eco_timed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $build/reports
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_thread_count $::env(FLOW_THREADS)
# guides_joined, and at the top the pin columns
source flow/pin_columns.tcl

set changed_insts [eco_read_list $build/5_4_eco_changed_insts.txt]
set changed_nets [eco_read_list $build/5_4_eco_changed_nets.txt]
set extra_file $build/5_4_eco_route_extra_nets.txt
set extra_nets {}
if {[file exists $extra_file]} {
  set extra_nets [eco_read_list $extra_file]
}

# neighbours of the changed instances
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [dbu 0.5]
set unwire {}
foreach name $changed_nets {
  dict set unwire $name changed
}
foreach name $extra_nets {
  dict set unwire $name "router stop"
}
set neighbour_nets 0
foreach name $changed_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set net_name [$net getName]
        if {[dict exists $unwire $net_name]} continue
        dict set unwire $net_name neighbour
        incr neighbour_nets
      }
    }
  }
}

# wires off
set destroyed 0
set missing 0
dict for {name why} $unwire {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set kept_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    incr kept_wires
  }
}
puts "nets to route: [dict size $unwire] ([llength $changed_nets] changed by the round, $neighbour_nets beside\
  changed instances, [llength $extra_nets] from router stops; $missing no longer exist); wires taken off\
  $destroyed; nets that keep their wires $kept_wires"

# guides of the nets without wires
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
for {set level_number 1} {$level_number <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level_number} {
  lappend levels $level_number
}
set kept 0
set boxed 0
dict for {name why} $unwire {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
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
  if {[llength $boxes] && [guides_joined $boxes $areas]} {
    incr kept
    continue
  }
  lassign [lindex $areas 0] x0 y0 x1 y1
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
  $net clearGuides
  foreach level_number $levels {
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net [$tech findRoutingLayer $level_number] [$tech findRoutingLayer $level_number] $box 0
  }
  incr boxed
}
puts "unwired nets: $kept keep the detailed route's guides, $boxed get a box over their pins"
set pin_obstructions {}
if {$level eq "bvh_sort"} {
  pin_column_guides
  set pin_obstructions [block_pin_columns]
}
step_done "guides"

# The router's own stop on a pin without an access point: its net is listed for the next try.
set log_file $build/logs/5_4_eco_route.log
if {[catch {detailed_route -output_drc $build/reports/route_drc_5_4_eco.rpt -verbose 1} message]} {
  set pin_name ""
  if {[file exists $log_file]} {
    set in [open $log_file]
    foreach line [split [read $in] \n] {
      if {[regexp {DRT-1231\]\s+Pin (\S+) does not have access point} $line -> found]} {
        set pin_name $found
      }
    }
    close $in
  }
  if {$pin_name eq ""} {
    error "detailed route stopped: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net "NULL"
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "detailed route stopped on DRT-1231 at $pin_name, whose net was not found"
  }
  if {[lsearch -exact $extra_nets [$net getName]] >= 0} {
    error "detailed route stopped on DRT-1231 at $pin_name again, with its net [$net getName] unwired"
  }
  eco_write_list $extra_file [concat $extra_nets [list [$net getName]]]
  puts "detailed route stopped on DRT-1231 at $pin_name; net [$net getName] listed for the next try"
  exit 3
}
step_done "detailed route"
if {$level eq "bvh_sort"} {
  unblock_pin_columns $pin_obstructions
}
check_antennas -report_file $build/reports/antenna_5_4_eco.rpt

write_stage $build/5_4_eco.odb
