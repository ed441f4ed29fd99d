# Final database: fill, netlist, DEF, extracted parasitics and the final timing at each corner

source flow/common.tcl
source flow/corners.tcl
# The top's database holds two slice masters: the placement's (the clock-tree database's abstract)
# and the routed slice's, which the slices use since the global route. Sign-off compared the first
# with the routed slice's LEF (macros, run top-signoff-1), so a master that no instance uses and that
# shares a used master's name is removed, before any timing.
read_corner_libraries {SS FF}
# The routed database, or the ECO's where the make file names it (FLOW_FINAL_SOURCE)
set source 5_route
if {[info exists ::env(FLOW_FINAL_SOURCE)] && $::env(FLOW_FINAL_SOURCE) ne ""} {
  set source $::env(FLOW_FINAL_SOURCE)
}
puts "final database from $source.odb"
read_db $build/$source.odb
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[dict exists $used $name] && [dict get $used $name] ne $master} {
      puts "unused master [$lib getName]/$name removed"
      odb::dbMaster_destroy $master
    }
  }
}
source $::platform/setRC.tcl
file mkdir $build/reports

# nets named as an instance
# The tree's delay buffers at the top drive nets of their own names (register_tree_delay_1 and on).
# Verilog gives instances and nets of a module one name space, and Verilator stops on them, so such
# a net takes the suffix _net before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "net $name is named as an instance, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

# fill every free site
# The placer needs fillers of each Vt flavour in use, to fill beside cells of that implant.
set fillers {}
foreach vt $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_final.rpt
step_done "fill"

# The database and DEF are written before extraction, which drops the router's patches.
write_stage $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]
        || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
step_done "extraction"

# final timing, functional mode
set_wire_models
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef
set out [open $build/reports/final_summary.rpt w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (func, extracted, worst of SS and FF)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
puts [read [open $build/reports/final_summary.rpt]]
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/final_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_drv.rpt
report_cell_usage -verbose -file $build/reports/final_cells.rpt
step_done "final timing"
