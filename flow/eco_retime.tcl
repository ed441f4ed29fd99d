# Incremental ECO round, second session: the repairs timed again on the legalised cells
#
# flow/eco_third.tcl repaired the level against the extraction of its routed database and
# legalised its cells. Its new nets were estimated from where the repairs put their cells, before
# legalisation. Here, in a session of its own, every net that the round changed has a placement
# estimate on the legalised cells, and every other net keeps its extraction. read_spef gives
# parasitics only to the nets that its file holds, and none to the others (run top-eco-5: a changed
# L2 input net of some 150 um read 0.4 fF, its pins alone, and a hold miss of -37.0 ps that was not
# there), so both go into one file: the placement estimate is written out (estimate_parasitics
# -spef_file), and scripts/spef_merge.py puts the changed nets' estimates in place of their
# extraction. What still misses in that timing is repaired once more with the first session's
# margins, and the cells are legalised again. The lists of changed instances and nets grow by what
# this session changes.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
open_stage_corners $build/5_4_eco_repaired.odb
set block [ord::get_db_block]
set_thread_count $::env(FLOW_THREADS)

set before_insts [eco_instance_states]
set before_nets [eco_net_signatures]
set_wire_models
set ::clock_tree_built 1
read_constraints constraints/$::level\_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $build/5_4_eco_estimated.spef
exec $::env(PYTHON_EXE) scripts/spef_merge.py $build/$eco_source.spef $build/5_4_eco_changed_nets.txt \
  $build/5_4_eco_estimated_SS.spef $build/5_4_eco_merged.spef >@ stdout
read_spef -corner SS $build/5_4_eco_merged.spef
read_spef -corner FF $build/5_4_eco_merged.spef
platform_dont_use
keep_primary_vt
eco_summary "the round on legalised cells, changed nets estimated" $build/reports/eco_retime_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_retime_drv_before.rpt
foreach corner [expr {$level eq "bvh_sort" ? {SS FF} : {}}] {
  report_checks -path_delay min -through [get_ports emit_ready] -scenes $corner -format full_clock_expanded \
    -fields {capacitance slew} -digits 1 > $build/reports/eco_retime_emit_ready_hold_$corner.rpt
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build/reports/eco_retime_worst_setup.rpt
step_done "timing on legalised cells"

# the port registers' clocks
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
foreach corner {SS FF} {
  puts [format "clk mean arrival at %s: %.1f ps" $corner [sta::time_sta_ui [dict get $clock_means $corner]]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match eco_third_clock_delay_net_* [$net getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner {SS FF} {
      set arrival [sta::time_sta_ui [dict get $times clk $corner]]
      set mean [sta::time_sta_ui [dict get $clock_means $corner]]
      puts [format "delayed port register %s: %.1f ps at %s, %.1f ps from the mean" [$inst getName] $arrival $corner \
        [expr {$arrival - $mean}]]
    }
  }
}

# what still misses, with the first session's margins
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
eco_repair_hold
step_done "repairs again"
eco_summary "after the repairs again, before legalisation" $build/reports/eco_retime_after.rpt

eco_legalise $before_insts $build/reports/check_placement_eco_retime.rpt
lassign [eco_changed $before_insts $before_nets] changed_insts changed_nets
puts "this session: [llength $changed_insts] new, resized or moved instances, [llength $changed_nets] nets changed"
eco_write_list $build/5_4_eco_changed_insts.txt [concat [eco_read_list $build/5_4_eco_changed_insts.txt] $changed_insts]
eco_write_list $build/5_4_eco_changed_nets.txt [concat [eco_read_list $build/5_4_eco_changed_nets.txt] $changed_nets]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_retime_drv_after.rpt
step_done "legalisation"

write_stage $build/5_4_eco_timed.odb
