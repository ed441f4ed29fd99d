# Incremental ECO round, last step: the clock root nets routed again, every other wire kept
#
# The detailed router of the incremental round (flow/eco_route_incremental.tcl) keeps the wires of
# nets that the round did not change, but in its later passes it rips up and mends kept wires
# anywhere, clock trunks among them; a kept wire's type (FIXED) or dont_touch does not hold it. On
# the slice's round (run slice-eco-5) it shortened the wire of the clock root net clk, from the port
# to the first tree buffer, and reported no violation, and sign-off's routing, lvs and parasitics
# checks found that net open (run slice-signoff-5). A probe that took the wire of clk off that
# route and let the router lay it again, every other wire kept, routed it to no violation and left
# nothing under those checks (recorded in run slice-signoff-5).
#
# This step does so for every net that a clock port drives (the tree's root nets). Their global
# route guides are kept where they still join the net's pins; otherwise the net gets a box over its
# pins on every layer, as in flow/eco_route_incremental.tcl.

source flow/common.tcl
open_stage $build/5_4_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $build/reports
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_thread_count $::env(FLOW_THREADS)
# guides_joined, and at the top the pin columns
source flow/pin_columns.tcl

# the root nets: nets on a clock port
set roots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$net getSigType] ne "CLOCK"} continue
  if {[lsearch -exact $roots $net] < 0} {
    lappend roots $net
  }
}
if {[llength $roots] == 0} {
  error "no net of sigType CLOCK on a port: no clock root net to route"
}

set levels {}
for {set level_number 1} {$level_number <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level_number} {
  lappend levels $level_number
}
foreach net $roots {
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [$wire length]
    odb::dbWire_destroy $wire
  }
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
  set guides "kept"
  if {![llength $boxes] || ![guides_joined $boxes $areas]} {
    set guides "a box over its pins"
    lassign [lindex $areas 0] x0 y0 x1 y1
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      set x0 [expr {min($x0, $ax0)}]
      set y0 [expr {min($y0, $ay0)}]
      set x1 [expr {max($x1, $ax1)}]
      set y1 [expr {max($y1, $ay1)}]
    }
    $net clearGuides
    foreach level_number $levels {
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net [$tech findRoutingLayer $level_number] [$tech findRoutingLayer $level_number] $box 0
    }
  }
  puts "clock root net [$net getName]: [$net getITermCount] instance pins, [$net getBTermCount] ports,\
    a wire of $length entries taken off, guides $guides"
}
step_done "guides"

set pin_obstructions {}
if {$level eq "bvh_sort"} {
  pin_column_guides
  set pin_obstructions [block_pin_columns]
}
detailed_route -output_drc $build/reports/route_drc_5_5_clock.rpt -verbose 1
step_done "detailed route"
if {$level eq "bvh_sort"} {
  unblock_pin_columns $pin_obstructions
}
foreach net $roots {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock root net [$net getName] has no wire after the route"
  }
  puts "clock root net [$net getName]: a wire of [$wire length] entries after the route"
}
check_antennas -report_file $build/reports/antenna_5_5_clock.rpt

write_stage $build/5_5_clock.odb
