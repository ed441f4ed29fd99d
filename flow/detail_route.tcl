# Detailed route of the globally routed database

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/5_1_grt.odb
file mkdir $build/reports
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ASAP7 has no antenna rules, so check_antennas runs after routing and no repair is needed.
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
step_done "detailed route"
check_antennas -report_file $build/reports/antenna.rpt

write_stage $build/5_route.odb
