# Clock tree: register tree, SRAM clock pins on its leaves, port budgets from the tree, repair

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/3_place.odb
set block [ord::get_db_block]
file mkdir $build/reports

set_wire_models
read_constraints constraints/${level}_func.sdc
platform_dont_use
keep_primary_vt
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# SRAM and slice clock pins off the tree
# The tree builder puts every macro on one macro tree, which clocked SRAMs up to 150 ps away from
# their neighbouring flops. The SRAM pins are taken off here and hung on the register tree's leaves
# below. Balanced to a slice's insertion delay, the tree builder strung 230 delay buffers ahead of
# the top's registers, so the slices' clock pins are taken off too and joined to the clock root.
set macro_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend block_clocks [list $inst $iterm [[$iterm getNet] getName]]
    disconnect_pin [get_nets [[$iterm getNet] getName]] [get_pins [$inst getName]/clk]
    continue
  }
  if {![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $inst $iterm [[$iterm getNet] getName]]
  disconnect_pin [get_nets [[$iterm getNet] getName]] [get_pins [$inst getName]/clk]
}
puts "clock pins taken off the tree: [llength $macro_clocks]"

# flops on each clock net before the tree
set flops_on_net {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict lappend flops_on_net [$net getName] $inst
  }
}

# clock nets of the gates before the tree
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_nets [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  }
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets
step_done "clock tree"

# net a given number of buffer levels above a flop's clock pin
proc net_above {flop levels} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

# nearest flop of a list to a pin
proc nearest_flop {iterm flops} {
  set box [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# clock gates moved onto the register tree
# The tree builder puts the gates on a shallow tree of their own (155 ps at SS) while the free
# flops are clocked at 453 ps, which takes 300 ps from every enable. Each gate keeps the branch
# built below it and is moved onto the register tree a few levels above the leaves near it.
set gate_levels 2
if {[info exists ::env(FLOW_GATE_LEVELS)]} {
  set gate_levels $::env(FLOW_GATE_LEVELS)
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set old_net [dict get $gate_nets [$inst getName]]
  set flop [nearest_flop $iterm [dict get $flops_on_net $old_net]]
  if {$flop eq ""} {
    error "no flop shares the clock net $old_net of [$inst getName]"
  }
  set pin [get_pins [$inst getName]/CLK]
  disconnect_pin [get_nets [[$iterm getNet] getName]] $pin
  connect_pin [get_nets [[net_above $flop $gate_levels] getName]] $pin
  incr moved
}
puts "clock gates moved onto the register tree: $moved"

step_done "clock gates"

# SRAM clock pins on the leaf net of the nearest flop that shared their clock net before the tree
foreach entry $macro_clocks {
  lassign $entry inst iterm old_net
  set flop [nearest_flop $iterm [dict get $flops_on_net $old_net]]
  if {$flop eq ""} {
    error "no flop shares the clock net $old_net of [$inst getName]"
  }
  set leaf [[$flop findITerm CLK] getNet]
  connect_pin [get_nets [$leaf getName]] [get_pins [$inst getName]/clk]
  puts "[$inst getName]/clk on [$leaf getName], beside [$flop getName]"
}
foreach entry $block_clocks {
  lassign $entry inst iterm old_net
  set flop [nearest_flop $iterm [dict get $flops_on_net $old_net]]
  set root [net_above $flop 1000]
  connect_pin [get_nets [$root getName]] [get_pins [$inst getName]/clk]
  puts "[$inst getName]/clk on [$root getName]"
}
step_done "macro clock pins"

# port budgets from the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/${level}_func.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
step_done "legalization"

# repair after the tree
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement_cts.rpt
global_connect
estimate_parasitics -placement
step_done "repair"

# reports
report_clock_skew -setup -scenes SS > $build/reports/cts_skew.rpt
report_clock_skew -hold -scenes FF >> $build/reports/cts_skew.rpt
report_clock_latency -scenes SS > $build/reports/cts_latency.rpt
set out [open $build/reports/cts_summary.rpt w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (func, worst of SS and FF)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
puts [read [open $build/reports/cts_summary.rpt]]
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $build/reports/cts_hold.rpt

# buffers of the gates' old tree, now without loads or with only balancing loads
# They go just before the database is written: removed earlier, they crashed the repair that follows.
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads [$iterm getInst]
    }
    set dummies 1
    foreach load $loads {
      if {![string match clkload* [$load getName]]} {
        set dummies 0
      }
    }
    if {$dummies} {
      lappend idle [list $inst $net $loads]
    }
  }
  if {![llength $idle]} break
  foreach entry $idle {
    lassign $entry inst net loads
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "idle clock buffers removed: $removed"

write_stage $build/4_cts.odb
