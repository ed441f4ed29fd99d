# Extraction of the routed database for the ECO stage, and at the top of the first ECO round's
# routed database for the second
# It runs in a session of its own, because extraction drops the router's patches from the database
# in memory, and a detailed route after it found them missing everywhere (1.48 million violations
# at 30% of the first pass).

source flow/common.tcl
source flow/corners.tcl
# The routed database, or the first ECO round's at the top (FLOW_EXTRACT_SOURCE)
set source 5_route
if {[info exists ::env(FLOW_EXTRACT_SOURCE)] && $::env(FLOW_EXTRACT_SOURCE) ne ""} {
  set source $::env(FLOW_EXTRACT_SOURCE)
}
open_stage_corners $build/$source.odb [list SS]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$source.spef
step_done "extraction"
