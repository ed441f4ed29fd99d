# Slow and fast corners in one session, for repair after the clock tree

# The kit ships two versions of some fast-corner libraries; the older one matches the other corners'
# arcs, and it sorts first.
proc corner_library {group vt corner} {
  return [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
}

proc read_corner_libraries {corners} {
  global vt_tags macro_libs level slice_view_dir
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_tags {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [corner_library $group $vt $corner]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    if {$level eq "bvh_sort"} {
      set view [dict get {SS slow TT typ FF fast} $corner]
      read_liberty -corner $corner $slice_view_dir/sort_slice_$view.lib
    }
  }
}

proc open_stage_corners {database {corners {SS FF}}} {
  read_corner_libraries $corners
  read_db $database
  source $::platform/setRC.tcl
}
