# ECO on the routed database: repairs against extracted parasitics, then an incremental route
# (at the top, a route of its own in flow/eco_route.tcl)
#
# The parasitics come from the extraction stage before this one. Slew, setup and hold are repaired
# at both corners. The scan enable is released from its case analysis for the hold repair, so that
# shift paths into the scan inputs are repaired with the functional ones (the functional mode holds
# it low and hides them). Cells that were there before stay locked while the new and resized cells
# are legalised, and only the nets that the repairs touched lose their wires and are routed again.

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/5_route.odb
set block [ord::get_db_block]
file mkdir $build/reports
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_thread_count $::env(FLOW_THREADS)

# the routed database as it stands
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}
puts "before the ECO: [dict size $before_insts] instances, [dict size $before_nets] signal nets"

# The SDC is read after the parasitics, as sign-off reads it: its port budgets count from the
# register clock pin that at_mean_arrival picks from this session's arrivals, and without the
# extraction it picks from arrivals without wire delay (run top-cts-10).
set_wire_models
read_spef -corner SS $build/5_route.spef
read_spef -corner FF $build/5_route.spef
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
report_summary "routed, extracted" $build/reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_drv_before.rpt
step_done "timing before"

# repairs
# The repair sees the extracted parasitics of the nets it leaves alone; the nets it changes are
# estimated from the incremental global route.
global_route -start_incremental

# clock pins far from their leaf buffer (top)
# The global-route stage gives a register more than 60 um from its leaf buffer a buffer of its own.
# One at 46 um still had 88.2 ps at its clock pin against 60 (u_lane_allocator.variant[62], run
# top-signoff-3), so here every clock pin more than 35 um from its leaf buffer, a register's or a
# clock gate's, gets a buffer of its own beside it, fed from the net above the leaf.
if {[llength [instances_of sort_slice]]} {
  set far_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary_vt]
  set far_sinks {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 35]} {
        lappend far_sinks [list $iterm [[[$driver getInst] findITerm A] getNet]]
      }
    }
  }
  set far_index 0
  foreach entry $far_sinks {
    lassign $entry iterm feed
    set sink [$iterm getInst]
    lassign [$sink getLocation] x y
    set buffer [odb::dbInst_create $block $far_master eco_clock_buffer_$far_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_clock_$far_index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts "[$sink getName] on its own clock buffer from [$feed getName]"
    incr far_index
  }
  puts "clock pins given their own buffer: $far_index"
  step_done "far clock pins"
}

repair_design -slew_margin 10 -cap_margin 10
step_done "repair_design"
repair_timing -setup -setup_margin 5 -repair_tns 100
step_done "repair_timing setup"
# The hold repair does not allow setup misses: with -allow_setup_violations (run top-eco-6) it put
# seven hold buffers, about 230 ps, on the emit lane path u_emit_stage.read_index[0] to
# g_port_lane[1].lane_data[80], and the round's route read -164.3 ps there; the second round
# (flow/eco_second.tcl) has never allowed them.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
step_done "repair_timing hold (functional and shift paths)"
report_summary "first round, estimated" $build/reports/eco_after.rpt

# legalisation of the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A new cell abutting an old one took the last access point of the old cell's pin (DRT-1231, a
# scan flop's SE), so new and resized cells keep a site free on each side.
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]
      || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend fresh [$inst getName]
  }
}
set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $fresh] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_eco.rpt

# nets whose pins changed or moved lose their wires
set changed {}
set touched {}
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
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    dict set changed $name 1
  }
}
# neighbours of the touched cells lose their wires too
# The router computes pin access again beside each new or resized cell, and an old wire that ends
# on a pin whose access point has gone stops it (DRT-1231, on a scan flop's SE beside a new hold
# buffer, 12 minutes into the first pass).
set bucket_width [dbu 2.0]
set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket_width}]} {$x <= [$box xMax] / $bucket_width} {incr x} {
    dict lappend buckets "$x,[$box yMin]" $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [dbu 0.3]
set neighbours 0
foreach inst $touched {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set x [expr {$x0 / $bucket_width}]} {$x <= $x1 / $bucket_width} {incr x} {
      if {![dict exists $buckets "$x,$y"]} continue
      foreach other [dict get $buckets "$x,$y"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}
puts "nets of neighbouring cells added: $neighbours"

# nets in the detailed route's last violations
# The routed database's remaining markers (route_drc.rpt) name their nets; those lose their wires too
# and are routed again with the ECO's nets.
set marked 0
set file [open $build/reports/route_drc.rpt]
set text [read $file]
close $file
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} continue
  dict set changed $name 1
  incr marked
}
puts "nets in the detailed route's remaining violations added: $marked"

set removed [expr {[dict size $before_insts] - ([llength [$block getInsts]] - $new_insts)}]
set unwired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: $new_insts new, $resized resized, $moved moved and $removed removed instances; $unwired nets unwired for routing"
step_done "legalisation"

# The top is routed again in a session of its own (flow/eco_route.tcl): FastRoute's incremental
# route at the top had printed nothing after 15 minutes (run top-eco-1), CUGR's incremental mode
# stops there (GRT-0703), and CUGR does not route again in a session that has routed before.
if {[llength [instances_of sort_slice]]} {
  write_stage $build/5_2_eco_repaired.odb
  exit 0
}

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
step_done "incremental global route"

# A pin still without access stops the router (DRT-1231): the old wires of other nets cover its
# access points once its own net is unwired. Every net whose pins span the cell loses its wire,
# and the route runs again, at most three times.
set log_file $build/logs/5_2_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/route_drc_eco.rpt -verbose 1} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![file exists $log_file]} {
    error $message
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  set retried 0
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - [dbu 1.0]}]
    set y0 [expr {[$box yMin] - [dbu 1.0]}]
    set x1 [expr {[$box xMax] + [dbu 1.0]}]
    set y1 [expr {[$box yMax] + [dbu 1.0]}]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set area [$net getTermBBox]
      if {[$area xMax] < $x0 || [$area xMin] > $x1 || [$area yMax] < $y0 || [$area yMin] > $y1} continue
      odb::dbWire_destroy $wire
      incr retried
    }
  }
  if {!$retried} {
    error $message
  }
  puts "detailed route stopped on a pin without access; $retried nets unwired, attempt [expr {$attempt + 1}]"
}
step_done "detailed route"
check_antennas -report_file $build/reports/antenna_eco.rpt

write_stage $build/5_2_eco.odb
