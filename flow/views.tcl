# Views of the placed slice for the top: abstract LEF and one corner's Liberty

source flow/common.tcl
set corner $::env(FLOW_VIEW_CORNER)
set view [dict get {SS slow TT typ FF fast} $corner]
open_stage $build/3_place.odb $corner
set_wire_models

# Only one corner is loaded, because with several the fast view takes the slow clock-to-output.
set ::slice_views 1
read_constraints constraints/sort_slice_func.sdc
estimate_parasitics -placement
write_timing_model -library_name sort_slice_$view -cell_name sort_slice $build/sort_slice_$view.lib

# The abstract blocks every layer that the slice uses, so the top routes over it on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/sort_slice.lef
}
