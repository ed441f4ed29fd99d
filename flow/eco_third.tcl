# Incremental ECO round: repairs against the extraction of a routed database, at the top on its
# second ECO round's route (5_3_eco, the top's third round) and at the slice on its route (5_route)
#
# The second round (flow/eco_second.tcl, run top-eco-4) estimated +5.3 ps of setup and +8.0 ps of
# hold, and the extraction of its route read -18.8 ps and -11.2 ps. Two errors made the difference:
# the nets that it changed were estimated from where the repairs put their cells, before
# legalisation (the hold buffer on emit_ready counted a 24.7 fF port wire, 14.8 fF when routed),
# and the whole top was routed again, which moved nets that the round had not touched (the emitter's
# beat[194] paths lost 26.3 ps on them). This round differs in three ways:
# - its repairs are timed again in a session of their own (flow/eco_retime.tcl) on the legalised
#   cells, with the extraction kept for every net that the round did not change and a placement
#   estimate for the rest, and mended there;
# - its route (flow/eco_route_incremental.tcl) keeps the wires of every net that it did not change;
# - it aims at the last sign-off misses of run top-signoff-7 that the second round did not:
#   - the port register below, clocked 89.3 ps before the clock's mean arrival at SS against a
#     limit of 46.9 ps, gets delay buffers on its clock pin until it lies near the mean;
#   - emit_ready's hold is repaired against an input budget 25 ps earlier than the SDC's
#     (flow/eco_procs.tcl says why);
#   - the setup repair keeps a margin of 10 ps.
# At the slice, the round first does what the top's second round did there: a buffer for each leaf's
# group of register clock pins over 60 ps at SS, and a strong buffer on each net with a pin over the
# slew limit in the extraction (run slice-signoff-3: clock pins at 62.8 ps at TT and 22 pins over the
# slew limit). At the top those rules are left out: the second round made them, and sign-off found
# no such miss on its route (run top-signoff-7).
# New and resized cells are legalised with the old cells locked. The nets and instances that the
# round changed are written out for the next session and the route.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
open_stage_corners $build/$eco_source.odb
set block [ord::get_db_block]
file mkdir $build/reports
set_thread_count $::env(FLOW_THREADS)

set before_insts [eco_instance_states]
set before_nets [eco_net_signatures]
puts "before the round: [dict size $before_insts] instances, [dict size $before_nets] nets"

eco_timing $build/$eco_source.spef
eco_summary "$eco_source routed, extracted" $build/reports/eco_third_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_third_drv_before.rpt
step_done "timing before"

# port registers clocked far from the clock's mean arrival
# Sign-off holds each register on a port path within 5% of the period (46.9 ps) of the clock's mean
# arrival at every corner. Run top-signoff-7 found one outside it, at SS 614.0 ps against a mean of
# 703.3 ps (65.8 ps off at TT, 52.0 ps at FF). Each named register gets buffers in front of its clock
# pin, one at a time, until its arrival at SS lies within 15 ps of the mean; a buffer's delay grows
# and shrinks with the corner as the tree's does, so the other corners follow.
set early_port_registers {}
if {$level eq "bvh_sort"} {
  set early_port_registers {u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]$_DFF_P_}
}
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_$primary_vt] 0]
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}
if {[llength $early_port_registers]} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean_ss [sta::time_sta_ui [dict get $clock_means SS]]
  set mean_ff [sta::time_sta_ui [dict get $clock_means FF]]
  puts [format "clk mean arrival at the registers: %.1f ps at SS, %.1f ps at FF" $mean_ss $mean_ff]
}
set delay_index 0
foreach register $early_port_registers {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $register} {
      set inst $candidate
      break
    }
  }
  if {$inst eq ""} {
    error "port register $register is not in the database"
  }
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set clock_iterm $iterm
    }
  }
  set pin [get_pins "[$inst getName]/[[$clock_iterm getMTerm] getName]"]
  set box [$clock_iterm getBBox]
  set at [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set arrival [clock_arrival_ps $pin SS]
  puts [format "port register %s: %.1f ps at SS, %.1f ps at FF" $register $arrival [clock_arrival_ps $pin FF]]
  set added 0
  while {$mean_ss - $arrival > 15.0} {
    if {$added == 8} {
      error "port register $register still [format %.1f [expr {$mean_ss - $arrival}]] ps early after 8 buffers"
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin -location $at \
      -buffer_name eco_third_clock_delay_$delay_index -net_name eco_third_clock_delay_net_$delay_index
    incr delay_index
    incr added
    set arrival [clock_arrival_ps $pin SS]
    puts [format "  buffer %d: %.1f ps at SS, %.1f ps at FF" $added $arrival [clock_arrival_ps $pin FF]]
  }
}
puts "clock delay buffers for early port registers: $delay_index"
step_done "port register clocks"

if {$level eq "sort_slice"} {
  eco_clock_pin_buffers
  step_done "clock pin slew"
  eco_slew_buffers
  step_done "extracted slew"
}

repair_design -slew_margin 10 -cap_margin 10
step_done "repair_design"
eco_summary "after repair_design" $build/reports/eco_third_design.rpt
repair_timing -setup -setup_margin 10 -repair_tns 100
step_done "repair_timing setup"
eco_repair_hold
step_done "repair_timing hold (functional and shift paths)"
if {[llength [get_cells -quiet eco_incremental_slew_*]]} {
  unset_dont_touch [get_cells eco_incremental_slew_*]
}
eco_summary "repairs, estimated before legalisation" $build/reports/eco_third_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_third_drv_after.rpt

eco_legalise $before_insts $build/reports/check_placement_eco_third.rpt
lassign [eco_changed $before_insts $before_nets] changed_insts changed_nets
puts "the round: [llength $changed_insts] new, resized or moved instances, [llength $changed_nets] nets changed"
eco_write_list $build/5_4_eco_changed_insts.txt $changed_insts
eco_write_list $build/5_4_eco_changed_nets.txt $changed_nets
step_done "legalisation"

write_stage $build/5_4_eco_repaired.odb
