# Shared setup for the flow's own stages (run from the repository root)

set level $::env(FLOW_LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# settings shared with synthesis, read from the level's config.mk
proc config_value {name} {
  set file [open flow/$::level/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*=\\s*(.*)\$" $text -> value]} {
    error "flow/$::level/config.mk sets no $name"
  }
  return [string trim $value]
}

# Vt flavours, first one primary
set vt_tags {}
foreach name [config_value ASAP7_USE_VT] {
  lappend vt_tags [string map {VT {}} $name]
}
set primary_vt [lindex $vt_tags 0]

# macros of each level
set macro_lefs {}
set macro_libs {}
set macro_cells {}
switch $level {
  sort_slice {
    set macro_cells {fakeram_256x64 fakeram7_256x32}
  }
  bvh_sort {
    set macro_cells {fakeram7_64x256}
  }
}
foreach cell $macro_cells {
  lappend macro_lefs $platform/lef/$cell.lef
  lappend macro_libs $lib_dir/$cell.lib
}
# The top's stages up to its clock tree read views of the slice's clock-tree database (SLICE_VIEW_DIR
# from mk/flow.mk), so that they can run beside the slice's detailed route. Later ones read the
# routed slice's.
set slice_view_dir build/sort_slice
if {[info exists ::env(SLICE_VIEW_DIR)] && $::env(SLICE_VIEW_DIR) ne ""} {
  set slice_view_dir $::env(SLICE_VIEW_DIR)
}
if {$level eq "bvh_sort"} {
  lappend macro_lefs $slice_view_dir/sort_slice.lef
}

# Liberty of one corner; corner is SS, TT or FF
proc read_libraries {corner} {
  global lib_dir vt_tags macro_libs level slice_view_dir
  suppress_message STA 1212
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib] 0]
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  if {$level eq "bvh_sort"} {
    set view [dict get {SS slow TT typ FF fast} $corner]
    read_liberty $slice_view_dir/sort_slice_$view.lib
  }
}

proc read_technology {} {
  global platform vt_tags macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# database of an earlier stage, with the slow corner's timing
proc open_stage {database {corner SS}} {
  read_libraries $corner
  read_db $database
  source $::platform/setRC.tcl
}

# wire models
# Clock nets are estimated on M5, whose resistance is far below the platform's clock default.
proc set_wire_models {} {
  set_wire_rc -signal -layers {M2 M3}
  set_wire_rc -clock -layer M5
}

# SDC reading with unmatched names recorded
# OpenSTA only warns when a name in the SDC matches nothing. The warnings are kept here so that
# the flow can fail on them after global placement, as its checks require.
set ::unmatched_sdc {}
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  foreach line [split $text \n] {
    if {[string match "*WARNING STA*not found*" $line]} {
      lappend ::unmatched_sdc "$sdc: [string trim $line]"
    }
  }
}

# flops, latches and clock gates stay on the primary Vt
proc keep_primary_vt {} {
  global vt_tags
  set held {}
  foreach vt [lrange $vt_tags 1 end] {
    foreach pattern {*DFF* *SDF* *DLL* *ICG*} {
      lappend held {*}[get_lib_cells -quiet */${pattern}_ASAP7_75t_$vt]
    }
  }
  if {[llength $held]} {
    set_dont_use $held
  }
}

proc platform_dont_use {} {
  set_dont_use [get_lib_cells -quiet {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
}

proc write_stage {database} {
  write_db $database
  puts "wrote $database"
}

# instances of a master pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# die size recorded by flow/size_floorplan.tcl
proc die_size {name} {
  set file [open flow/floorplan_sizes.txt]
  set text [read $file]
  close $file
  if {![regexp -line "^die $name (\\S+) (\\S+)\$" $text -> width height]} {
    error "flow/floorplan_sizes.txt has no die size for $name"
  }
  return [list $width $height]
}

# whether an instance lies wholly inside a rectangle
proc inside {inst rect} {
  set box [$inst getBBox]
  return [expr {[$box xMin] >= [$rect xMin] && [$box yMin] >= [$rect yMin]
    && [$box xMax] <= [$rect xMax] && [$box yMax] <= [$rect yMax]}]
}

# elapsed time of each step, for the run records
set ::step_start [clock seconds]
proc step_done {label} {
  set now [clock seconds]
  puts [format "step %-28s %5d s" $label [expr {$now - $::step_start}]]
  set ::step_start $now
}
