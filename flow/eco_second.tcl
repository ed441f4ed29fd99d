# Second ECO round at the top: repairs against the extraction of the first round's route
#
# The first round (flow/eco.tcl) reads the extraction of the routed database, and the nets that it
# changes have no parasitics in that session (EST-0027), so it does not time its own changes. Its
# buffer for a far clock gate took load off a leaf buffer and clocked the emitter's lane registers
# 42.6 ps earlier, and four of its hold buffers went onto lane logic: it estimated +5.4 ps, and the
# extraction of its route read -94.4 ps (run top-eco-3).
#
# This round reads the extraction of the first round's route (the extraction stage on 5_2_eco). A
# placement estimate is made for every net first, and the extraction then replaces it on each net
# that the SPEF holds; the repairs estimate again only the nets that they change, so their own
# changes are timed. On the top-eco-3 layout this session read the extracted figures before any
# repair (-94.4 ps setup, -5.5 ps hold). The placement estimate alone read -133.2 ps and +6.8 ps
# there: it is pessimistic for setup and optimistic for hold on this layout.
#
# The repairs, in order:
# - the clock tree's delay buffers above port registers clocked late against the clock's mean
#   arrival (run top-route-6: the emitter's lane 1 at 54.2 ps after it, against 46.9 ps);
# - register clock pins over 60 ps of slew at SS: one buffer for each leaf's group of them, at the
#   group's centre (three pins of u_l2_reader.u_reorder read 95.9 ps at SS and 86.0 ps at TT in run
#   top-signoff-5; the next register read 49.9 ps);
# - nets with a pin over the slew limit in the extraction: a strong buffer beside the driver, a
#   slice's output pin among them, for all the net's loads (repair_design judges a net by its
#   placement estimate, and passed these);
# - repair_design from 20% under the slew limit, setup repair, and hold repair at both corners with
#   the scan enable released from its case analysis, without -allow_setup_violations, and the
#   hold of emit_ready and the L2 read channel's inputs repaired with an allowance of 25 ps.
# New and resized cells are legalised with the old cells locked. No wire is taken off here: the
# route stage (flow/eco_route.tcl, FLOW_ECO_STAGE=5_3_eco) routes the whole top again.

source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
open_stage_corners $build/5_2_eco.odb
set block [ord::get_db_block]
file mkdir $build/reports
set_thread_count $::env(FLOW_THREADS)

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "before the second round: [dict size $before_insts] instances"

# The SDC is read after the parasitics, as sign-off reads it: its port budgets count from the
# register clock pin that at_mean_arrival picks from this session's arrivals, and without the
# extraction it picks from arrivals without wire delay (run top-cts-10).
set_wire_models
estimate_parasitics -placement
read_spef -corner SS $build/5_2_eco.spef
read_spef -corner FF $build/5_2_eco.spef
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
platform_dont_use
keep_primary_vt

proc report_summary {label file} {
  set out [open $file w]
  puts $out [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (func, worst of SS and FF)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $out
  puts [read [open $file]]
}
report_summary "first round routed, extracted" $build/reports/eco_second_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_second_drv_before.rpt
step_done "timing before"

# port registers clocked late: the clock tree's delay buffers above them
# Sign-off holds each register on a port path within 5% of the period (46.9 ps) of the clock's
# mean arrival at every corner. On the top's route on the slice's new views (run top-route-6), the
# 204 registers under delaybuf_6_clk, the emitter's lane 1 among them, read 47.5 to 54.2 ps after the
# mean at SS: the clock tree put two of its delay buffers (delaybuf_7_clk, delaybuf_6_clk, 32.6 ps)
# before lane 1's clock gate and one before lane 0's. A delay buffer of the tree (delaybuf_*) comes
# out when a port register below it is more than late_limit after the mean at SS and every register
# below it stays within early_limit before the mean without it; its driver then drives its loads.
# The setup and hold repairs below see the new arrivals.
set late_limit 35.0
set early_limit 35.0
# register clock pins below a clock cell: through buffers, inverters and clock gates' clock inputs
proc clock_cone_sinks {inst} {
  set sinks {}
  set todo [list $inst]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
          if {[string match ICG* $master] && ![$load isClocked]} continue
          lappend todo $load_inst
        } elseif {[$load isClocked]} {
          lappend sinks $load
        }
      }
    }
  }
  return $sinks
}
proc arrival_ss {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk SS]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk SS]]
}
# the registers on a port path: ends of paths from the inputs, starts of paths to the outputs
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean_ss [sta::time_sta_ui [dict get $clock_means SS]]
puts [format "clk mean arrival at the registers: %.1f ps at SS; %d cells on port paths" $mean_ss \
  [dict size $port_registers]]
set removed_delay 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  sta::worst_slack_cmd max
  set latest_port ""
  set earliest ""
  foreach sink [clock_cone_sinks $inst] {
    set arrival [arrival_ss $sink]
    if {$arrival eq ""} continue
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    # the database's names escape the brackets that the timer's names do not
    set register [string map {\\ {}} [[$sink getInst] getName]]
    if {[dict exists $port_registers $register] && ($latest_port eq "" || $arrival > $latest_port)} {
      set latest_port $arrival
    }
  }
  if {$latest_port eq "" || $latest_port - $mean_ss <= $late_limit} continue
  set name [$inst getName]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {$earliest - $delay < $mean_ss - $early_limit} {
    puts [format "%s kept: port register %+.1f ps, but its earliest register would be %+.1f ps" $name \
      [expr {$latest_port - $mean_ss}] [expr {$earliest - $delay - $mean_ss}]]
    continue
  }
  # remove_buffers with an empty argument strips every buffer, the clock tree's too
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "delay buffer $name found [llength $cells] times in the timer"
  }
  remove_buffers $cells
  incr removed_delay
  puts [format "%s (%.1f ps) removed: its latest port register was %+.1f ps from the mean, its earliest register %+.1f ps" \
    $name $delay [expr {$latest_port - $mean_ss}] [expr {$earliest - $mean_ss}]]
}
puts "clock delay buffers removed above late port registers: $removed_delay"
step_done "late port registers"

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register clock pins over 60 ps of slew at SS
# Clock gates are left alone: the first round's buffer for one moved a leaf's timing (above).
set clock_limit 60.0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew <= $clock_limit} continue
    dict lappend groups [$net getName] $iterm
    puts [format "clock pin %s: %.1f ps at SS" $pin_name $slew]
  }
}
# Each leaf's group gets one buffer at its centre, on the leaf net, through the resizer's own
# insert_buffer: a connection made in the database outside the resizer leaves the estimator with
# nets to update, and the next resizer command then stops (EST-0104).
set clock_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$primary_vt] 0]
set clock_index 0
dict for {name sinks} $groups {
  set x 0
  set y 0
  set pins {}
  foreach iterm $sinks {
    lassign [location_of $iterm] px py
    incr x $px
    incr y $py
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location [list [microns $x] [microns $y]] \
    -buffer_name eco_second_clock_buffer_$clock_index -net_name eco_second_clock_$clock_index
  puts "[llength $sinks] clock pins of $name on eco_second_clock_buffer_$clock_index"
  incr clock_index
}
puts "clock buffers for pins over $clock_limit ps: $clock_index"
step_done "clock pin slew"

# pins over the slew limit in the extraction
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} {
    error "slew report line not understood: $line"
  }
  set sta_net [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net $sta_net]
  dict set slew_nets [$net getName] [list $sta_net $net [lindex $line 2]]
}
set buffered 0
set strong_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$primary_vt] 0]
dict for {name entry} $slew_nets {
  lassign $entry sta_net net slew
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set at [location_of $driver]
    set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set at [list [$box xMin] [$box yMin]]
    set from [$bterm getName]
  }
  insert_buffer -buffer_cell $strong_buffer -net $sta_net \
    -location [list [microns [lindex $at 0]] [microns [lindex $at 1]]] \
    -buffer_name eco_second_slew_$buffered -net_name eco_second_slew_net_$buffered
  puts "net $name ($slew ps): eco_second_slew_$buffered beside $from"
  incr buffered
}
puts "slew misses in the extraction: [dict size $slew_nets] nets, $buffered buffers"
# The setup repair would take these buffers out again (its first move removes buffers), and the
# estimate of the nets they drive is shorter than their route.
if {$buffered} {
  set_dont_touch [get_cells eco_second_slew_*]
}
report_check_types -max_slew -violators
step_done "extracted slew"

# The route that follows takes every wire off and routes the whole top again, and the 16 slew
# misses that this round buffered were followed by 13 new ones over the 320 ps limit at SS, up to
# 372.7 ps (place9530/A, run top-signoff-9). Nets are therefore repaired from 20% under the limit.
repair_design -slew_margin 20 -cap_margin 10
step_done "repair_design"
report_summary "after repair_design" $build/reports/eco_second_design.rpt
repair_timing -setup -setup_margin 5 -repair_tns 100
step_done "repair_timing setup"
# Hold at both corners with the scan enable free, and with the inputs from outside the block
# repaired against a minimum input delay 25 ps below the SDC's, against the reference pin that the
# SDC picked in this session, then put back. Sign-off picks its reference pin again in each
# session, one corner a session, and read hold 22.9 ps worse than the flow's final stage at
# emit_ready and the L2 inputs: -40.7 ps at SS and -20.0 ps at FF on l2_rdata[155] (run
# top-signoff-9). emit_ready already had this allowance (flow/eco_procs.tcl); here the L2 read
# channel's inputs get it too.
set hold_allowance 25.0
set hold_inputs [get_ports {emit_ready l2_arready l2_rvalid l2_rdata* l2_rid* l2_rresp* l2_rlast}]
proc hold_inputs_min_delay {inputs value} {
  set_input_delay -clock clk -reference_pin [eco_reference_pin clk] -min $value $inputs
}
unset_case_analysis [get_ports scan_en]
hold_inputs_min_delay $hold_inputs [expr {-$hold_allowance}]
repair_timing -hold -hold_margin 8
hold_inputs_min_delay $hold_inputs 0
set_case_analysis 0 [get_ports scan_en]
step_done "repair_timing hold (functional and shift paths, inputs with their allowance)"
if {$buffered} {
  unset_dont_touch [get_cells eco_second_slew_*]
}
report_summary "second round, estimated" $build/reports/eco_second_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_second_drv_after.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build/reports/eco_second_worst_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $build/reports/eco_second_worst_hold.rpt

# legalisation of the new and resized cells only, each keeping a site free on either side
set locked {}
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]
      || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend fresh $name
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $fresh] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_eco_second.rpt

set new_insts 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_insts $name]} {
    incr new_insts
  } elseif {[dict get $before_insts $name] eq $now} {
    continue
  } elseif {[lindex [dict get $before_insts $name] 0] ne [lindex $now 0]} {
    incr resized
  } else {
    incr moved
  }
}
set removed [expr {[dict size $before_insts] - ([llength [$block getInsts]] - $new_insts)}]
puts "second round: $new_insts new, $resized resized, $moved moved and $removed removed instances"
step_done "legalisation"

write_stage $build/5_3_eco_repaired.odb
