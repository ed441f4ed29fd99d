# Procedures shared by the incremental ECO round (flow/eco_third.tcl, flow/eco_retime.tcl and
# flow/eco_route_incremental.tcl): the top's third round, on its second round's route (5_3_eco), and
# the slice's round, on its route (5_route). Both write 5_4_eco.

set eco_source [dict get {bvh_sort 5_3_eco sort_slice 5_route} $level]

# Each net's pins, as a sorted list of instance/pin and port names
proc eco_net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Each instance's master, location and orientation
proc eco_instance_states {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# Timing with the extraction of the routed database for every net that it holds, and a placement
# estimate for the rest: a placement estimate is made for every net first, and read_spef then
# replaces it on each net that the SPEF holds. The repairs estimate again only the nets that they
# change.
proc eco_timing {spef} {
  set_wire_models
  set ::clock_tree_built 1
  read_constraints constraints/$::level\_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_spef -corner SS $spef
  read_spef -corner FF $spef
  platform_dont_use
  keep_primary_vt
}

# Setup and hold at each corner, and both over the two corners
proc eco_summary {label file} {
  set out [open $file w]
  puts $out [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps (func, worst of SS and FF)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach corner {SS FF} {
    set object [sta::find_scene $corner]
    puts $out [format "  %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $object max]] [sta::time_sta_ui [sta::worst_slack_scene $object min]]]
  }
  close $out
  set in [open $file]
  puts -nonewline [read $in]
  close $in
}

# The input emit_ready is timed from the register clock pin nearest the clock's mean arrival, which
# the SDC's at_mean_arrival picks in each session from that session's timing. The sign-off command
# picked u_prefix_scan.total_1[28] in run top-signoff-7, 47 ps earlier at SS than the pin's own
# midpoint of early and late, where the flow had picked store_level[14]: its hold at emit_ready's
# registers read -19.5 ps at SS where the flow's final stage read -11.2 ps at worst. For the
# hold repair only, emit_ready's minimum input delay is lowered by this much, against the reference
# pin that the SDC picked in this session, and put back after it.
set ::eco_emit_ready_hold_allowance 25.0
proc eco_reference_pin {clock} {
  set found {}
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    lappend found $::clock_arrival::chosen($key)
  }
  if {[llength $found] != 1} {
    error "the SDC's input budgets for $clock name [llength $found] reference pins, not one"
  }
  return [lindex $found 0]
}
proc eco_emit_ready_min_delay {value} {
  set_input_delay -clock clk -reference_pin [eco_reference_pin clk] -min $value [get_ports emit_ready]
}

# Hold repair at both corners with the scan enable free, so that shift paths are repaired too; at
# the top with emit_ready's allowance (above)
proc eco_repair_hold {} {
  unset_case_analysis [get_ports scan_en]
  if {$::level eq "bvh_sort"} {
    eco_emit_ready_min_delay [expr {-$::eco_emit_ready_hold_allowance}]
  }
  repair_timing -hold -hold_margin 8
  if {$::level eq "bvh_sort"} {
    eco_emit_ready_min_delay 0
  }
  set_case_analysis 0 [get_ports scan_en]
}

proc eco_location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins over 60 ps of slew at SS: one buffer for each leaf's group of them, at the
# group's centre, on the leaf net through insert_buffer (a connection made in the database outside
# the resizer leaves the estimator with nets to update, and the next resizer command stops on
# EST-0104). Clock gates' own pins are left alone. As flow/eco_second.tcl does at the top.
proc eco_clock_pin_buffers {} {
  set block [ord::get_db_block]
  set limit 60.0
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
      if {$slew <= $limit} continue
      dict lappend groups [$net getName] $iterm
      puts [format "clock pin %s: %.1f ps at SS" $pin_name $slew]
    }
  }
  set cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$::primary_vt] 0]
  set index 0
  dict for {name sinks} $groups {
    set x 0
    set y 0
    set pins {}
    foreach iterm $sinks {
      lassign [eco_location_of $iterm] px py
      incr x $px
      incr y $py
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [microns $x] [microns $y]] \
      -buffer_name eco_incremental_clock_buffer_$index -net_name eco_incremental_clock_$index
    puts "[llength $sinks] clock pins of $name on eco_incremental_clock_buffer_$index"
    incr index
  }
  puts "clock buffers for pins over $limit ps: $index"
}

# Nets with a pin over the slew limit in the extraction: a strong buffer beside the driver for all
# the net's loads, under dont_touch until the repairs end (the setup repair's first move removes
# buffers, and the estimate of the nets that they drive is shorter than their route); repair_design
# judges a net by its placement estimate, and passed these. As flow/eco_second.tcl does at the top.
proc eco_slew_buffers {} {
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
  set cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$::primary_vt] 0]
  set index 0
  dict for {name entry} $slew_nets {
    lassign $entry sta_net net slew
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set at [eco_location_of $driver]
      set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set at [list [$box xMin] [$box yMin]]
      set from [$bterm getName]
    }
    insert_buffer -buffer_cell $cell -net $sta_net \
      -location [list [microns [lindex $at 0]] [microns [lindex $at 1]]] \
      -buffer_name eco_incremental_slew_$index -net_name eco_incremental_slew_net_$index
    puts "net $name ($slew ps): eco_incremental_slew_$index beside $from"
    incr index
  }
  puts "slew misses in the extraction: [dict size $slew_nets] nets, $index buffers"
  if {$index} {
    set_dont_touch [get_cells eco_incremental_slew_*]
  }
}

# Nets whose pins changed, and nets of new, resized and moved instances, against the state before
# the round
proc eco_changed {before_insts before_nets} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name]} {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $before_insts $name] eq $now} continue
    }
    lappend insts $name
  }
  set nets {}
  dict for {name pins} [eco_net_signatures] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach name $insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] 1
    }
  }
  return [list $insts [dict keys $nets]]
}

proc eco_write_list {file names} {
  set out [open $file w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
}

proc eco_read_list {file} {
  set in [open $file]
  set names [split [string trim [read $in]] \n]
  close $in
  return $names
}

# Legalisation of the new and resized cells only, each keeping a site free on either side; every
# other cell is locked while the placer runs. Returns the number of such cells and their largest
# move in um.
proc eco_legalise {before_insts report} {
  set block [ord::get_db_block]
  set locked {}
  set fresh {}
  set where {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]
        || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
      lappend fresh $name
      dict set where $name [$inst getLocation]
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[llength $fresh]} {
    set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $fresh] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose -report_file_name $report
  set largest 0
  set largest_name ""
  dict for {name at} $where {
    lassign $at x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$move > $largest} {
      set largest $move
      set largest_name $name
    }
  }
  puts [format "legalised %d new and resized cells; largest move %.2f um (%s)" [llength $fresh] \
    [microns $largest] $largest_name]
  return [list [llength $fresh] [microns $largest] $largest_name]
}
