# Flat timing of the top with the four slices' own netlists and parasitics, one corner and mode a session
# Run: FLOW_LEVEL=bvh_sort FLAT_CORNER=SS FLAT_MODE=func FLAT_TOP_NETLIST=... FLAT_SLICE_NETLIST=...
#      FLAT_TOP_SPEF=... FLAT_SLICE_SPEF=... FLAT_REPORT=... sta -no_init -exit scripts/flat_timing.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc give_up {message} {
  puts "FLAT TIMING FAIL: $::mode $::corner: $message"
  exit 1
}

# A development run without parasitics is named by "none" and never passes.
set parasitics [expr {$top_spef ne "none" || $slice_spef ne "none"}]
set inputs [list $top_netlist $slice_netlist constraints/bvh_sort_$mode.sdc]
if {$parasitics} {
  lappend inputs $top_spef $slice_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

# libraries of one corner: the kit's cells and every SRAM of both levels
source flow/common.tcl
source flow/corners.tcl
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [corner_library $group $vt $corner]
  }
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$cell.lib
}
step_done "libraries"

# The slice's Liberty view is not read, so the slice links to its own netlist.
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design bvh_sort]} {
  give_up "bvh_sort does not link"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || [get_property $cell ref_name] ne "sort_slice" || [get_property $cell is_hierarchical] ne 1} {
    give_up "$slice is not linked to the slice's netlist"
  }
}
step_done "link"

# parasitics
proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
}

# A wrong -path or a top SPEF read last leaves the nets that cross into a slice without the slice's
# part, which the timer only warns about. Drivers without any parasitics are unloaded ports and pins.
proc annotation_check {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    give_up "cannot read the parasitic annotation report"
  }
  set file [open [file rootname $::report].annotation w]
  puts $file $text
  close $file
  if {$partial > 0} {
    give_up "$partial drivers reach loads without parasitics, listed in [file rootname $::report].annotation"
  }
  return "$unannotated drivers without parasitics, $partial partly annotated"
}

set annotation "no parasitics"
if {$parasitics} {
  read_parasitics
  annotation_check
  step_done "parasitics"
}

# The SDC sets port loads, which are timed wrongly until the SPEF is read again. The slices' SPEF
# is read again after the top's, because the top's alone replaces the nets that cross into a slice.
set ::clock_tree_built 1
read_sdc constraints/bvh_sort_$mode.sdc
set_propagated_clock [all_clocks]
if {$parasitics} {
  read_parasitics
  set annotation [annotation_check]
}
step_done "constraints"

# slack
proc slack {side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e-3} {
    give_up "no $side slack from the timer ($worst, $total)"
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
lassign [slack max] setup_wns setup_tns
lassign [slack min] hold_wns hold_tns
step_done "timing"

set out [open $report w]
puts $out "flat timing of bvh_sort, mode $mode, corner $corner"
puts $out "top: $top_netlist, [expr {$parasitics ? $top_spef : {no parasitics}}]"
puts $out "slices [join $slices {, }]: $slice_netlist, [expr {$parasitics ? $slice_spef : {no parasitics}}]"
puts $out ""
puts $out [format "result %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $out ""
puts $out "parasitics: $annotation"
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {!$parasitics} {
  give_up "no parasitics read, so the figures above are a development run only"
}
