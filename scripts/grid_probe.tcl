# Probe of the top's supply grid alone: static drop at each slice, with each slice drawing the power
# that the top's sign-off configuration gives it ([power] macro_mw.sort_slice). Other cells draw what
# OpenSTA estimates with its default activity, at TT; drop is read against 0.7 V, the TT supply. The grid is fed over all its M7 straps, which
# are its pins. This is a probe for comparing grids, not the sign-off drop check.
# FLOW_LEVEL=bvh_sort GRID_DB=build/bvh_sort/2_pdn.odb openroad -exit -no_init scripts/grid_probe.tcl
source flow/common.tcl
open_stage $::env(GRID_DB) TT
set block [ord::get_db_block]

set file [open signoff/bvh_sort.toml]
set text [read $file]
close $file
if {![regexp -line {^macro_mw\.sort_slice\s*=\s*([0-9.]+)} $text -> slice_mw]} {
  error "signoff/bvh_sort.toml gives no macro_mw.sort_slice"
}
set slices [instances_of sort_slice]
if {[llength $slices] != 4} {
  error "found [llength $slices] slices, expected 4"
}
foreach inst $slices {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$slice_mw / 1000.0}]
}
set out [file dirname $::env(GRID_DB)]/grid_probe
file mkdir $out
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.csv
  set file [open $out/$net.csv]
  gets $file
  set worst {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set inst [string map {\\ {}} $inst]
    if {[regexp {^u_slice\d$} $inst]} {
      dict set worst $inst [list $x $y $volts]
    }
  }
  close $file
  if {[dict size $worst] != 4} {
    error "$net: found voltages for [dict size $worst] slices in $out/$net.csv, expected 4"
  }
  dict for {inst entry} $worst {
    lassign $entry x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    puts [format "%s %s: %.2f%% of drop at (%s, %s) um" $net $inst [expr {100.0 * $drop / 0.7}] $x $y]
  }
}
