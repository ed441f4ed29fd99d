# Clock tree: register tree, SRAM clock pins fed from it, port budgets from the tree, repair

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
# their neighbouring flops. The SRAM pins are taken off here and fed from the register tree below. Balanced to a slice's insertion delay, the tree builder strung 230 delay buffers ahead of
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

# SRAM clock pins, each on a buffer of its own
# On the leaf net of a neighbouring flop, the SRAM's 25 fF pin slowed that leaf's edge to 179 ps
# (slice-signoff-1). Each pin now gets a buffer fed from the net above that leaf, which keeps the
# SRAM's arrival near its neighbours'.
set sram_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary_vt]
set index 0
foreach entry $macro_clocks {
  lassign $entry inst iterm old_net
  set flop [nearest_flop $iterm [dict get $flops_on_net $old_net]]
  if {$flop eq ""} {
    error "no flop shares the clock net $old_net of [$inst getName]"
  }
  set feed [net_above $flop 1]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts "[$inst getName]/clk on its own buffer from [$feed getName], beside [$flop getName]"
  incr index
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

# gated and free flops
# The tree builder puts delay buffers ahead of the gates' branches to match the free flops. Moving
# the gates up the register tree instead left the gated flops 125 ps late (slice-signoff-1).
proc flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}
proc spread {values} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return "none"
  }
  return [format "%d at %.1f to %.1f ps, median %.1f" [llength $values] [lindex $values 0] [lindex $values end] \
    [lindex $values [expr {[llength $values] / 2}]]]
}

set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach flop [flops_below [[$inst findITerm GCLK] getNet]] {
      dict set gated [$flop getName] [pin_arrival [$flop findITerm CLK]]
    }
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]]} {
    lappend free [pin_arrival [$inst findITerm CLK]]
  }
}
puts "free flops: [spread $free] (SS)"
puts "gated flops: [spread [dict values $gated]] (SS)"
step_done "flop groups"

# slices' clock pins on the register tree
# Joined to the clock port's net, the four slices loaded a wire across the die, which reached them
# 560 to 980 ps late at FF. Hung straight on nets of the register tree, they slowed its branches by
# up to 117 ps a stage (top-cts-2). Each slice is fed instead by its own chain of buffers, one every
# 80 um, from the lowest tree net at which the slice's pin arrival plus its own insertion does not
# pass the mean arrival of the registers that face it. The insertion is the middle of the view's
# clock tree path, where the slice's port registers lie.
if {[llength $block_clocks]} {
  set file [open $slice_view_dir/sort_slice_slow.lib]
  set text [read $file]
  close $file
  set tree_paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)\"" $text -> value]} {
      error "the slice's slow view gives no $kind"
    }
    lappend tree_paths $value
  }
  set insertion [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
  puts "slice insertion at SS: [format %.1f $insertion] ps (clock tree path [join $tree_paths { to }])"
}
# mean clock arrival at SS of the registers that face a slice through buffers and inverters
# (get_fanin crashed on a slice's input pins)
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc facing_arrival {slice} {
  set flops {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {clk scan_en test_mode rst_n}} continue
    if {[$iterm isInputSignal]} {
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          dict set flops [$inst getName] $inst
          break
        }
        if {![passes $inst]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
      }
    } else {
      set nets [list $net]
      for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
              dict set flops [$inst getName] $inst
            } elseif {[passes $inst]} {
              set output [[$inst findITerm Y] getNet]
              if {$output ne "NULL"} {
                lappend next $output
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  if {![dict size $flops]} {
    error "no register faces [$slice getName]"
  }
  set total 0.0
  dict for {name inst} $flops {
    set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
  }
  return [expr {$total / [dict size $flops]}]
}

# buffer chain from a tree net's driver to a slice's clock pin, one buffer every 80 um or less
proc slice_chain {net iterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  set box [$iterm getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / [dbu 80.0])))}]
  set created {}
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double($length) * $index / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {int($x0 + ($x1 > $x0 ? 1 : -1) * $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {int($y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0)))}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend created $buffer $output
    set input $output
  }
  $iterm connect $input
  return $created
}

set index 0
set slice_late {}
foreach entry $block_clocks {
  lassign $entry inst iterm old_net
  set flop [nearest_flop $iterm [dict get $flops_on_net $old_net]]
  set target [facing_arrival $inst]
  puts "[$inst getName]: registers facing it at [format %.1f $target] ps (SS)"
  set nets {}
  for {set levels 1} {$levels < 64} {incr levels} {
    set net [net_above $flop $levels]
    if {[$net getFirstOutput] eq "NULL" || $net in $nets} break
    lappend nets $net
  }

  # from the top of the tree down, the lowest level at which the slice is not late
  set created {}
  set chosen ""
  foreach net [lreverse $nets] {
    foreach object $created {
      if {[string match *dbInst* $object]} {
        odb::dbInst_destroy $object
      } else {
        odb::dbNet_destroy $object
      }
    }
    set created [slice_chain $net $iterm slice_clock_$index]
    estimate_parasitics -placement
    set arrival [pin_arrival $iterm]
    if {$chosen ne "" && $arrival + $insertion > $target + 20.0} {
      foreach object $created {
        if {[string match *dbInst* $object]} {
          odb::dbInst_destroy $object
        } else {
          odb::dbNet_destroy $object
        }
      }
      set created [slice_chain $chosen $iterm slice_clock_$index]
      estimate_parasitics -placement
      set arrival [pin_arrival $iterm]
      break
    }
    set chosen $net
    if {$arrival + $insertion > $target + 20.0} break
  }
  puts [format "%s/clk from %s through %d buffers: %.1f ps, plus the slice's %.1f ps, against %.1f ps at %s (SS)" \
    [$inst getName] [$chosen getName] [expr {[llength $created] / 2}] $arrival $insertion $target "the registers facing it"]
  dict set slice_late [$inst getName] [list [expr {$arrival + $insertion - $target}] $chosen $flop $iterm]
  incr index
}

# delay ahead of the register tree
# A slice fed from the top of the tree can still come late, because its chain crosses the die. The
# register tree then starts later by as many buffers as the latest slice needs, and the slices
# keep their feed above that delay.
set late 0.0
set root_net ""
foreach name [dict keys $slice_late] {
  lassign [dict get $slice_late $name] excess chosen
  if {$excess > $late} {
    set late $excess
    set root_net $chosen
  }
}
if {$late > 20.0} {
  set register_root ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match slice_clock_* [[$iterm getInst] getName]]} {
      lappend register_root $iterm
    }
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  lassign [[[lindex $register_root 0] getInst] getLocation] x y
  set input $root_net
  for {set count 1} {$count <= 12} {incr count} {
    set buffer [odb::dbInst_create $block $master register_tree_delay_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block register_tree_delay_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $register_root {
      $iterm disconnect
      $iterm connect $output
    }
    set input $output
    estimate_parasitics -placement
    set late -1e9
    foreach name [dict keys $slice_late] {
      lassign [dict get $slice_late $name] excess chosen flop iterm
      set late [expr {max($late, [pin_arrival $iterm] + $insertion - [facing_arrival [$block findInst $name]])}]
    }
    puts [format "register tree delayed by %d buffers: latest slice %.1f ps against its registers" $count $late]
    if {$late <= 15.0} break
  }
}
foreach name [dict keys $slice_late] {
  lassign [dict get $slice_late $name] excess chosen flop iterm
  puts [format "%s/clk at %.1f ps, plus the slice's %.1f ps, against %.1f ps at the registers facing it (SS)" $name \
    [pin_arrival $iterm] $insertion [facing_arrival [$block findInst $name]]]
}
step_done "slice clock pins"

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
