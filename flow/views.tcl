# Hand-off views of a level: one corner's Liberty, and the abstract LEF at the slow corner

source flow/common.tcl
source flow/corners.tcl
set corner $::env(FLOW_VIEW_CORNER)
set view [dict get {SS slow TT typ FF fast} $corner]

# Only one corner is loaded, because with several the fast view takes the slow clock-to-output.
set stage 6_final
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set stage $::env(FLOW_VIEW_STAGE)
}
open_stage_corners $build/$stage.odb [list $corner]
set out $build
if {[info exists ::env(FLOW_VIEW_DIR)]} {
  set out $::env(FLOW_VIEW_DIR)
  file mkdir $out
}
set_wire_models
# The SDCs leave the driver off the clock ports in a session that writes views.
set ::slice_views 1
set ::views_session 1
# write_timing_model counts a port's driving cell into every arc of the view, and the next level
# times its own driver on that pin as well: the data inputs' driver made the slice's fast view
# about 4 ps short on each input's hold (grant_two: 112.4 ps with it, 116.3 ps without; run
# slice-views-1). So no port of the view gets a driver here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Before the tree the clocks stay ideal. Wires are estimated from the placement until the level
# is extracted.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_constraints constraints/${level}_func.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib

# The abstract blocks every layer that the level uses, so the next level routes over it above.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
