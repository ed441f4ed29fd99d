# Extraction of the routed database for the ECO stage
# It runs in a session of its own, because extraction drops the router's patches from the database
# in memory, and a detailed route after it found them missing everywhere (1.48 million violations
# at 30% of the first pass).

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/5_route.odb [list SS]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
step_done "extraction"
