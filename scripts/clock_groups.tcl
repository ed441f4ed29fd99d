# Clock latency and skew by register group after the clock tree, one corner a session
# Run: FLOW_LEVEL=LEVEL CLOCK_CORNER=SS CLOCK_DB=... CLOCK_REPORT=... openroad -exit -no_init scripts/clock_groups.tcl

source flow/common.tcl
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set report $::env(CLOCK_REPORT)

proc give_up {message} {
  puts "CLOCK GROUPS FAIL: $::level $::corner: $message"
  exit 1
}

foreach file [list $database flow/$level/config.mk constraints/${level}_func.sdc] {
  if {![file exists $file]} {
    give_up "no $file"
  }
}
if {$level eq "bvh_sort"} {
  foreach file [list build/sort_slice/sort_slice.lef build/sort_slice/sort_slice_[dict get {SS slow FF fast} $corner].lib] {
    if {![file exists $file]} {
      give_up "no $file"
    }
  }
}

# timing at one corner
if {[catch {open_stage $database $corner} message]} {
  give_up "cannot open $database: $message"
}
set block [ord::get_db_block]

# A database without a tree still has every sink on the clock port's net.
foreach clock_port {clk apb_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} continue
  set sinks [llength [[$bterm getNet] getITerms]]
  if {$sinks > 64} {
    give_up "$clock_port drives $sinks pins directly, so $database holds no clock tree"
  }
}

set_wire_models
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {[file tail $database] eq "6_final.odb" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
step_done "timing setup"

# clock tree above a pin, through buffers, inverters and gates
proc clock_path {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# registers by the ports their data meets, through logic only
proc registers_from {pins} {
  set found {}
  if {![llength $pins]} {
    return $found
  }
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  return $found
}

proc registers_to {pins} {
  set found {}
  if {![llength $pins]} {
    return $found
  }
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  return $found
}

proc port_registers {pattern} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  return [dict merge [registers_from $inputs] [registers_to $outputs]]
}

# clock arrival at a pin, rising edge
proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# clock pins of registers, SRAMs and slices
set registers {}
set sram_pins {}
set block_pins {}
foreach pin [concat [get_pins */CLK] [get_pins */clk]] {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend sram_pins $pin
  } elseif {[[$inst getMaster] isBlock]} {
    lappend block_pins $pin
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    lappend registers [list $inst $pin]
  }
}

# pins and ports that carry data, leaving out clock and test pins
proc data_only {objects direction kind} {
  set kept {}
  foreach object $objects {
    if {[get_property $object direction] ne $direction} continue
    if {$kind eq "pin"} {
      set name [get_property $object lib_pin_name]
    } else {
      set name [get_name $object]
    }
    if {[regexp {^(clk|apb_clk|scan_in|scan_out|scan_en|test_mode)(\[|$)} $name]} continue
    lappend kept $object
  }
  return $kept
}

set groups {}
proc add_pin {group pin} {
  set value [latency $pin]
  if {$value eq ""} {
    lappend ::unclocked [get_full_name $pin]
    return
  }
  dict lappend ::groups $group $value
}
set unclocked {}

if {$level eq "bvh_sort"} {
  set slices [get_cells -quiet u_slice*]
  set l2 [port_registers l2_*]
  set emit [port_registers emit_*]
  set slice_pins [get_pins -of_objects $slices]
  set facing [dict merge [registers_from [data_only $slice_pins output pin]] \
    [registers_to [data_only $slice_pins input pin]]]
  set order {l2_port_registers emit_port_registers apb_registers slice_facing_registers slice_clock_pins
    sram_clock_pins other_registers}
  foreach item $registers {
    lassign $item inst pin
    set name [$inst getName]
    lassign [clock_path [$inst findITerm CLK]] root gated
    if {[dict exists $l2 $name]} {
      set group l2_port_registers
    } elseif {[dict exists $emit $name]} {
      set group emit_port_registers
    } elseif {$root eq "apb_clk"} {
      set group apb_registers
    } elseif {[dict exists $facing $name]} {
      set group slice_facing_registers
    } else {
      set group other_registers
    }
    add_pin $group $pin
  }
  foreach pin $block_pins {
    add_pin slice_clock_pins $pin
  }
} else {
  set ports [get_ports *]
  set boundary [dict merge [registers_from [data_only $ports input port]] [registers_to [data_only $ports output port]]]
  set order {port_registers sram_clock_pins gated_flops other_flops}
  foreach item $registers {
    lassign $item inst pin
    set name [$inst getName]
    lassign [clock_path [$inst findITerm CLK]] root gated
    if {[dict exists $boundary $name]} {
      set group port_registers
    } elseif {$gated} {
      set group gated_flops
    } else {
      set group other_flops
    }
    add_pin $group $pin
  }
}
foreach pin $sram_pins {
  add_pin sram_clock_pins $pin
}

step_done "groups"

# report
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set out [open $report w]
puts $out "clock groups of $level at $corner, func mode, clocks propagated"
puts $out "database $database, parasitics $parasitics"
puts $out "latency is the rising clock arrival at the clock pin from the clock port, in ps"
puts $out ""
puts $out [format "%-24s %7s %9s %9s %9s %9s" group pins min median max skew]
set failures {}
foreach group $order {
  if {![dict exists $groups $group]} {
    puts $out [format "%-24s %7d %9s %9s %9s %9s" $group 0 - - - -]
    lappend failures "group $group is empty"
    continue
  }
  set values [dict get $groups $group]
  set low [::tcl::mathfunc::min {*}$values]
  set high [::tcl::mathfunc::max {*}$values]
  puts $out [format "%-24s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low [median $values] \
    $high [expr {$high - $low}]]
}
if {[llength $unclocked]} {
  puts $out ""
  puts $out "[llength $unclocked] clock pins have no clock arrival, first [lindex $unclocked 0]"
  lappend failures "[llength $unclocked] clock pins have no clock arrival"
}
close $out
puts [read [open $report]]

# port registers early enough for the port budgets (Specification, Clocks)
set port_target_ps 250.0
if {$level eq "bvh_sort" && $corner eq "SS"} {
  foreach group {l2_port_registers emit_port_registers} {
    if {![dict exists $groups $group]} continue
    set high [::tcl::mathfunc::max {*}[dict get $groups $group]]
    if {$high > $port_target_ps} {
      lappend failures [format "%s reach %.1f ps, target %.0f ps or less" $group $high $port_target_ps]
    } else {
      puts [format "%s at %.1f ps at most, target %.0f ps or less" $group $high $port_target_ps]
    }
  }
}
foreach message $failures {
  puts "CLOCK GROUPS FAILED: $message"
}
if {[llength $failures]} {
  puts "CLOCK GROUPS FAIL: $level $corner: [llength $failures] failures, report $report"
  exit 1
}
puts "CLOCK GROUPS PASS: $level $corner, report $report"
