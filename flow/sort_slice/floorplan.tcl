# sort_slice floorplan: die, bank macros, pins and taps

source flow/common.tcl
read_technology
read_libraries SS
read_verilog $build/1_synth.v
link_design sort_slice

# die and core
# The slice is drawn as the north-west copy (R0), with the spine along its south edge.
lassign [die_size sort_slice] width height
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set block [ord::get_db_block]
source $platform/openRoad/make_tracks.tcl

# bank macros
# The eight banks stand in one row along the north edge. Each key macro is mirrored so that its
# pins face the ID macro's pins across one channel, and neighbouring banks abut back to back.
# place_macro moves a macro onto the M4 tracks, so the row starts one track below the core's top.
set channel 6.0
set key_width 16.72
set id_width 8.36
set macro_height 42.0
set bank_pitch [expr {$key_width + $channel + $id_width}]
set row_bottom [expr {$height - $margin - 0.048 - $macro_height}]
set banks 0
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram7_256x32]] {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    error "macro $name is in no bank"
  }
  set x [expr {$margin + $bank * $bank_pitch}]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    place_macro -macro_name $name -location [list $x $row_bottom] -orientation MY
    incr banks
  } else {
    set x [expr {$x + $key_width + $channel}]
    place_macro -macro_name $name -location [list $x $row_bottom] -orientation R0
  }
}
if {$banks != 8} {
  error "found $banks key macros, expected 8"
}
set core [$block getCoreArea]
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram7_256x32]] {
  if {![inside $inst $core]} {
    error "macro [$inst getName] leaves the core"
  }
}

source flow/sort_slice/pins.tcl

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_stage $build/2_floorplan.odb
