# Detailed route of the globally routed database

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/5_1_grt.odb
file mkdir $build/reports
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The top's global route
# The global-route stage repaired the top against its first route's parasitics and could not route it
# again in the same session (see route.tcl), so it is routed globally here, and its timing reported.
set block [ord::get_db_block]
if {[llength [instances_of sort_slice]]} {
  set ::clock_tree_built 1
  read_constraints constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  set_wire_models
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-$top_layer 0.15
  global_route -use_cugr -allow_congestion -verbose

  # pin columns in the guides
  # The router left 135 M6 shorts with the slices' edges where an L2 or emitter pin net stepped from its
  # pin's column to the column of its M7 guide a few um into the slice, since M2 to M6 are blocked
  # there (l2_rdata[22] from x = 85.072 to 85.584 um at y = 3.34 um, run top-route-3). Each such net
  # gets an M7 guide in its pin's own column over the whole span of its M7 guides, so that it can
  # run straight.
  set m7 [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set widened 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^(l2|emit)_} [$bterm getName]]} continue
    set pin_box [$bterm getBBox]
    set low ""
    set high ""
    set column ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $m7} {
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
      }
      if {[$box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$box xMax] && [$box yMin] <= [$pin_box yMax] \
          && [$pin_box yMin] <= [$box yMax]} {
        set column [list [$box xMin] [$box xMax]]
      }
    }
    if {$low eq "" || $column eq ""} {
      puts "[$bterm getName]: no M7 guide or no guide over its pin, left as routed"
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts "  [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax], pin at [$pin_box xMin] to [$pin_box xMax]"
      }
      continue
    }
    set box [odb::Rect]
    $box init [lindex $column 0] $low [lindex $column 1] $high
    odb::dbGuide_create $net $m7 $m7 $box 0
    incr widened
  }
  puts "pin nets given a guide in their pin's column: $widened"
  estimate_parasitics -global_routing
  set out [open $build/reports/drt_grt_summary.rpt w]
  puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (func, global-route parasitics after the repairs, worst of SS and FF)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $out
  puts [read [open $build/reports/drt_grt_summary.rpt]]
  report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/drt_grt_timing.rpt
  step_done "global route"
}

# ASAP7 has no antenna rules, so check_antennas runs after routing and no repair is needed.
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
step_done "detailed route"
check_antennas -report_file $build/reports/antenna.rpt

write_stage $build/5_route.odb
