# Placement: scan stitching, global placement, flow checks, repair and detailed placement

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/checks.tcl
source flow/$level/chains.tcl
open_stage $build/2_pdn.odb
set block [ord::get_db_block]
file mkdir $build/reports

# timing setup
set_wire_models
read_constraints constraints/${level}_func.sdc
platform_dont_use
keep_primary_vt
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set density [config_value PLACE_DENSITY]

# pins from a first placement of the cells
global_placement -skip_io -density $density
step_done "first placement"
source flow/$level/pins.tcl

# scan chains
stitch_level $chains

# Port buffers go in before global placement, which puts them on rows. At the top many pins lie
# over a slice, where no row is near enough for the detailed placer to move a buffer.
buffer_ports -inputs -outputs
global_connect

# global placement
# Timing- and routability-driven, as the stock flow runs it. At a density of 0.60 on the bare
# slice, cells packed into 60% bins and left a third of the core empty, and the dense register
# files then gave the detailed router 100,000 violations (slice-route-1).
global_placement -density $density -timing_driven -routability_driven
global_connect
step_done "global placement"
run_flow_checks
step_done "flow checks"

# repair
estimate_parasitics -placement
repair_design
step_done "repair_design"

# setup repair on the long paths that remain
repair_timing -setup -repair_tns 100
global_connect
step_done "repair_timing"

# detailed placement
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement.rpt
estimate_parasitics -placement
step_done "detailed placement"

# reports
proc summary {file} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set out [open $file w]
  puts $out [format "worst slack %.1f ps, total negative slack %.1f ps (SS, func)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "cells %d, scan flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]
  puts $out [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]]
  close $out
  puts [read [open $file]]
}
summary $build/reports/place_summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.rpt
report_cell_usage -verbose -file $build/reports/place_cells.rpt

write_stage $build/3_place.odb
