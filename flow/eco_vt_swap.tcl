# Vt swap on the top's routed database: the last setup misses mended with every wire kept
#
# The second ECO round's route of the whole top (5_3_eco) left setup misses of a few picoseconds on
# register-to-register paths inside the lane allocator (run top-signoff-11: -12.3 ps at SS on 7
# endpoints, applied_two to fit_two), with hold met at every corner. A further round of repairs
# would move cells and route again, and each such route has moved the parasitics of nets that it did
# not touch by some 20 ps (runs top-eco-4 and top-eco-8). The kit's R and SL cells of one name share
# their outline, pins and obstructions and differ only in the Vt implant layers, so a cell swapped
# from R to SL keeps its place and every wire, and the extraction of the routed database stays true.
#
# The session times the database as sign-off does: the extraction first, then the SDC (its input
# budgets count from the register clock pin that at_mean_arrival picks from this session's
# arrivals). Then, while any endpoint's setup slack is under the margin, the worst path's stage of
# greatest delay whose cell is an R cell of the data path is swapped to its SL twin. Registers,
# latches and clock gates keep their flavour (keep_primary_vt), and so does every cell on a clock
# net. A swap after which a path through the cell's output misses hold by the rounds' hold margin
# is undone, and that cell is not tried again. The session fails where the misses are not mended
# within the swap budget, or where hold over both corners with the scan enable free ends below
# its value before the swaps or the hold margin, whichever is lower.
#
# Written: 5_3_vt.odb, the list of swapped cells (5_3_vt_swaps.txt) and reports/vt_swap.rpt.

source flow/common.tcl
source flow/corners.tcl
open_stage_corners $build/5_3_eco.odb
set block [ord::get_db_block]
file mkdir $build/reports
set_thread_count $::env(FLOW_THREADS)

set_wire_models
read_spef -corner SS $build/5_3_eco.spef
read_spef -corner FF $build/5_3_eco.spef
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
platform_dont_use
keep_primary_vt
step_done "timing read"

set setup_margin 10.0
set hold_margin 8.0
set swap_budget 60
set primary R
set fast SL

proc ui {value} {
  return [sta::time_sta_ui $value]
}
proc corner_slacks {} {
  set text {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner [ui [sta::worst_slack_scene $scene max]] \
      [ui [sta::worst_slack_scene $scene min]]]
  }
  return [join $text "; "]
}
# hold over both corners with the scan enable free, so that shift paths count too
proc hold_with_shift {} {
  unset_case_analysis [get_ports scan_en]
  set value [ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  return $value
}

set report [open $build/reports/vt_swap.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

set setup_before [ui [sta::worst_slack_cmd max]]
set tns_before [ui [sta::total_negative_slack_cmd max]]
set hold_before [hold_with_shift]
set ends_before [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $setup_margin]]
say [format "before: setup WNS %.1f ps, TNS %.1f ps, %d endpoints under %.1f ps; hold WNS %.1f ps with the scan enable free" \
  $setup_before $tns_before $ends_before $setup_margin $hold_before]
say "before: [corner_slacks]"
step_done "timing before"

# the SL twin of an R cell of the data path, or "" where the cell keeps its flavour
proc fast_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match "*_ASAP7_75t_$::primary" $name]} {
    return ""
  }
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  foreach pattern {DFF* SDF* DLL* ICG*} {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin_name [string range $name 0 end-[string length $::primary]]$::fast
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

set swapped {}
set refused {}
while {1} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    break
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  set slack [get_property $worst slack]
  if {[llength $swapped] >= $swap_budget} {
    error [format "swap budget of %d spent, %s still at %.1f ps" $swap_budget $endpoint $slack]
  }
  # stages of the worst path: an input pin and the output pin of the same cell that follows it
  set best ""
  set best_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name eq [get_full_name [get_cells -of_objects $previous_pin]] && ![dict exists $refused $name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [fast_twin $inst] ne ""} {
          set delay [expr {$arrival - $previous_arrival}]
          if {$best eq "" || $delay > $best_delay} {
            set best $inst
            set best_delay $delay
            set best_pin $pin
          }
        }
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  if {$best eq ""} {
    error [format "no R cell of the data path is left on the worst path to %s (%.1f ps)" $endpoint $slack]
  }
  set name [$best getName]
  set old_master [[$best getMaster] getName]
  set twin [fast_twin $best]
  if {![$best swapMaster $twin]} {
    error "swapMaster refused $name to [$twin getName]"
  }
  set hold_through ""
  foreach path [find_timing_paths -path_delay min -through $best_pin -group_path_count 1 -endpoint_path_count 1] {
    set hold_through [get_property $path slack]
  }
  set after [ui [sta::worst_slack_cmd max]]
  if {$hold_through ne "" && $hold_through < $hold_margin} {
    set old [[ord::get_db] findMaster $old_master]
    if {![$best swapMaster $old]} {
      error "swapMaster refused $name back to $old_master"
    }
    dict set refused $name 1
    say [format "undone: %s %s (%.1f ps stage) on the path to %s: hold through it %.1f ps" $name $old_master \
      $best_delay $endpoint $hold_through]
    continue
  }
  lappend swapped [list $name $old_master [$twin getName]]
  say [format "swap %2d: %s %s to %s, %.1f ps stage on the path to %s at %.1f ps; setup WNS now %.1f ps, hold through it %s" \
    [llength $swapped] $name $old_master [$twin getName] $best_delay $endpoint $slack $after \
    [expr {$hold_through eq "" ? "unconstrained" : [format "%.1f ps" $hold_through]}]]
}
step_done "swaps"

set setup_after [ui [sta::worst_slack_cmd max]]
set tns_after [ui [sta::total_negative_slack_cmd max]]
set hold_after [hold_with_shift]
say [format "after %d swaps (%d undone): setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps with the scan enable free" \
  [llength $swapped] [dict size $refused] $setup_after $tns_after $hold_after]
say "after: [corner_slacks]"
close $report
set hold_floor [expr {min($hold_before, $hold_margin)}]
if {$hold_after < $hold_floor - 0.05} {
  error [format "hold WNS %.1f ps after the swaps, under %.1f ps" $hold_after $hold_floor]
}
if {$setup_after < 0} {
  error [format "setup WNS %.1f ps after the swaps" $setup_after]
}

set out [open $build/5_3_vt_swaps.txt w]
puts $out "# cell, master before, master after: Vt swaps of flow/eco_vt_swap.tcl on 5_3_eco"
foreach entry $swapped {
  puts $out [join $entry " "]
}
close $out
write_stage $build/5_3_vt.odb
