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
if {[llength [instances_of sort_slice]]} {
  set ::clock_tree_built 1
  read_constraints constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  set_wire_models
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-$top_layer 0.15
  source flow/pin_columns.tcl
  redraw_edge_pins {clk rst_n}
  global_route -use_cugr -allow_congestion -verbose
  # each L2 and emitter pin net on its own pin's M7 track over the slice (flow/pin_columns.tcl)
  pin_column_guides
  set pin_obstructions [block_pin_columns]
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
# The obstructions served the router only; the routed database keeps none.
if {[info exists pin_obstructions]} {
  unblock_pin_columns $pin_obstructions
}
check_antennas -report_file $build/reports/antenna.rpt

write_stage $build/5_route.odb
