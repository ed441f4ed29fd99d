# Global route and repair on its parasitics

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/4_cts.odb
set block [ord::get_db_block]
file mkdir $build/reports

set_wire_models
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
platform_dont_use
keep_primary_vt
set top_layer [config_value MAX_ROUTING_LAYER]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# layer adjustments
# At a flat 0.25 the slice's router spent three hours on M2 and M3 while M5 and M6 stayed 12% and 20%
# full (slice-route-2). The lower layers, which carry the cells' pin access, keep more room here so
# that long wires go up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15

# the routed slice's abstract
# The top was placed and clocked on the abstract of the slice's clock-tree database, whose clock pin
# hung 0.2 um outside the slice, so that its obstructions did too; the detailed router then found no
# access point for the slices' busy pins (DRT-0073, run top-route-1). The slices take the routed
# slice's abstract here, read under a library name of its own.
if {[llength [instances_of sort_slice]]} {
  # The copy stays out of the DEF's folder, whose LEFs the GDS stage's reader also takes.
  file mkdir $build/routed_abstract
  file copy -force $slice_view_dir/sort_slice.lef $build/routed_abstract/sort_slice_routed.lef
  read_lef $build/routed_abstract/sort_slice_routed.lef
  set routed_master [[[ord::get_db] findLib sort_slice_routed] findMaster sort_slice]
  foreach slice [instances_of sort_slice] {
    if {![$slice swapMaster $routed_master]} {
      error "[$slice getName] did not take the routed slice's abstract"
    }
  }
  puts "slices on the routed slice's abstract: [llength [instances_of sort_slice]]"

  # The slice's clock pin sits at the middle of its spine edge, a quarter of a pitch off the M5
  # tracks, and a block's pin gets access points only on a track (DRT-0073 on each slice's clk with
  # the routed abstract). An M5 track is added over each clock pin.
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set clock_xs {}
  foreach slice [instances_of sort_slice] {
    set box [[$slice findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x ni $clock_xs} {
      lappend clock_xs $x
      $grid addGridPatternX $x 1 [dbu 0.048]
    }
  }
  puts "M5 tracks added over the slices' clock pins at [lmap x $clock_xs {microns $x}] um"
}

# pins inside the die
# A pin placed by its centre on the die's edge (clk, rst_n) hangs half outside, so its shapes are
# cut back to the die before routing.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      puts "pin [$bterm getName] cut back to the die"
    }
  }
}

# tie cells, one a load (top)
# The top's one tie-low net reached 77 loads over the die, the slices' next_shift[0] pins and the
# buffers of the constant output ports, with a 1.03 ns edge (run top-signoff-1); the repairs leave
# tie nets alone. Each load now gets a tie cell of its own beside it.
if {[llength [instances_of sort_slice]]} {
  foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 1 [get_name [get_property $lib_cell library]]/$cell/$port
  }
  set ties 0
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      incr ties
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
          error "[$inst getName] still drives [expr {[llength [[$iterm getNet] getITerms]] - 1}] loads"
        }
      }
    }
  }
  puts "tie cells after the repair: $ties"
}

# clock pins far from their leaf (top)
# The tree's clustering left store_level[1] 77 um from the leaf buffer of its twelve neighbours,
# with 79.9 ps at its clock pin against 60 (run top-signoff-1). A register more than 60 um from its
# leaf driver takes a buffer of its own beside it, fed from the net above that leaf, so that its
# arrival stays near the leaf's.
if {[llength [instances_of sort_slice]]} {
  set far_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary_vt]
  set far_index 0
  set far_sinks {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 60]} {
        lappend far_sinks [list $iterm [[[$driver getInst] findITerm A] getNet]]
      }
    }
  }
  foreach entry $far_sinks {
    lassign $entry iterm feed
    set flop [$iterm getInst]
    lassign [$flop getLocation] x y
    set buffer [odb::dbInst_create $block $far_master far_clock_buffer_$far_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block far_clock_$far_index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts "[$flop getName] on its own clock buffer from [$feed getName]"
    incr far_index
  }
  puts "registers given their own clock buffer: $far_index"
}

# scan enable and test mode trees
# Case analysis holds the scan enable in functional mode, so buffer_ports and repair_design leave it
# alone, and it reached every scan flop straight from the port. It is released here, given a
# buffer at the port and repaired, so that shift gets a tree. At the top the test mode input,
# held the same way, ran unbuffered from the west edge to the four slices, with a 1.377 ns edge
# (run top-signoff-1); it is released and buffered with the scan enable.
set test_ports scan_en
if {[llength [instances_of sort_slice]]} {
  lappend test_ports test_mode
}
foreach port $test_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  unset_case_analysis [get_ports $port]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_vt -net [get_nets $port] \
    -location [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]] -buffer_name ${port}_port_buffer
}
estimate_parasitics -placement
repair_design
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
global_connect
step_done "scan enable tree"

# edge strips beside the slices
# Between the die's edge and the slices lies a 2.16 um margin with M2 to M6 free, and CUGR took pin
# nets along it around the die (emit_data[87] from its north pin to the west edge and back, 1.5 ns
# with a 4.6 ns edge, run top-grt-2). Outside the spine these strips are blocked below M7, so that
# the L2 and emitter pins reach the spine straight down M7.
if {[llength [instances_of sort_slice]]} {
  set die [$block getDieArea]
  set west [$die xMax]
  set east [$die xMin]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set south_edge [$die yMax]
  set north_edge [$die yMin]
  foreach slice [instances_of sort_slice] {
    set box [$slice getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      set south_edge [expr {min($south_edge, [$box yMin])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
      set north_edge [expr {max($north_edge, [$box yMax])}]
    }
  }
  set strips [list \
    [list [$die xMin] [$die yMin] [$die xMax] $south_edge] \
    [list [$die xMin] $north_edge [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] $west $spine_bottom] \
    [list [$die xMin] $spine_top $west [$die yMax]] \
    [list $east [$die yMin] [$die xMax] $spine_bottom] \
    [list $east $spine_top [$die xMax] [$die yMax]]]
  # The slice's abstract blocks M1 to M6 only from 1.08 um inside its west and east edges and up to
  # 0.77 um short of its far edge, and CUGR ran the L2 pin nets along that free row to the gap
  # between the southern slices (l2_rdata[6], run top-grt-2). Each slice is blocked in full here,
  # except for 1.08 um along its spine edge, where its pins are reached.
  set keep [dbu 1.08]
  foreach slice [instances_of sort_slice] {
    set box [$slice getBBox]
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $keep}]]
    } else {
      lappend strips [list [$box xMin] [expr {[$box yMin] + $keep}] [$box xMax] [$box yMax]]
    }
  }
  foreach layer {M2 M3 M4 M5 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach strip $strips {
      odb::dbObstruction_create $block $tech_layer {*}$strip
    }
  }
  puts "edge strips and slice areas blocked on M2 to M6: [llength $strips]"
}

# global route
# At the top, FastRoute's layer assignment put the L2 and emitter pin nets on M3 and M5 over the
# slices, which block those layers, instead of M7 (71,629 overflow after 20 extra iterations, run
# top-grt-1). The CUGR router takes them up M7 to the spine.
set router_args {}
if {[llength [instances_of sort_slice]]} {
  set router_args -use_cugr
}
global_route {*}$router_args -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step_done "global route"

# repair on global-route parasitics
# The routed slice lost 22 ps of setup, 21 ps of hold and 33 pins' slew against these parasitics
# (slice-route-2, slice-signoff-1), so the repair keeps that much in hand.
if {[llength [instances_of sort_slice]]} {
  # At the top, CUGR's incremental route stopped on GRT-0703 once repair_timing removed a buffer
  # (top-grt-2), and with buffer removal off it lost the routes of 31 changed nets (GRT-0304) and
  # stopped on RSZ-0074 (top-grt-3). A second full route in the same session counted 59,773
  # overflow and left nets without guides (GRT-0076). So the global route's parasitics are written
  # out and read back as annotations: the repairs see them on the nets that they leave alone and
  # estimate the nets that they change from the placement. The detailed-route stage routes the
  # repaired database globally again, in a session of its own.
  foreach corner {SS FF} {
    file delete $build/5_1_grt_$corner.spef
  }
  estimate_parasitics -global_routing -spef_file $build/5_1_grt.spef
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build/5_1_grt_$corner.spef
  }
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin 15 -repair_tns 100
  repair_timing -hold -hold_margin 20 -allow_setup_violations
  detailed_placement
  global_connect
} else {
  global_route {*}$router_args -start_incremental -allow_congestion
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin 15 -repair_tns 100
  repair_timing -hold -hold_margin 20 -allow_setup_violations
  detailed_placement
  global_connect
  global_route {*}$router_args -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
step_done "repair at global route"

set parasitics "global-route parasitics"
if {[llength [instances_of sort_slice]]} {
  set parasitics "global-route parasitics, the repaired nets estimated from the placement"
}
set out [open $build/reports/grt_summary.rpt w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (func, %s, worst of SS and FF)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] $parasitics]
close $out
puts [read [open $build/reports/grt_summary.rpt]]
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/grt_timing.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $build/reports/grt_hold.rpt
write_stage $build/5_1_grt.odb
