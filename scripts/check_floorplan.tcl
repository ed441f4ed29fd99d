# Holds a placed level and the flow's settings to the floorplan and scan targets
# Run: FLOW_LEVEL=sort_slice openroad -exit -no_init scripts/check_floorplan.tcl [database]
# With FLOW_CHECK_TARGETS set (a final database), it also checks the project's targets on the finished
# layout, reading the clock groups reports from FLOW_CHECK_CLOCKS (make targets-LEVEL).

source flow/common.tcl
source flow/scan_stitch.tcl
source flow/$level/chains.tcl
set database $build/3_place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} {
  set database $::env(FLOW_CHECK_DB)
}
set targets [info exists ::env(FLOW_CHECK_TARGETS)]
if {![file exists $database]} {
  puts "FLOORPLAN CHECK FAILED: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set checked 0

proc fail {message} {
  lappend ::failures $message
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# limits: routing layers
set limits_file signoff/$level.limits.toml
if {![file exists $limits_file]} {
  fail "no $limits_file to check the routing layers against"
  set top_layer M1
  set top_supply_layer M1
} else {
  set text [read [open $limits_file]]
  if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer]
      || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
    fail "$limits_file gives no routing layers"
    set top_layer M1
    set top_supply_layer M1
  }
}

# die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [die_size $level] planned_width planned_height
if {![near [microns [$die dx]] $planned_width 0.01] || ![near [microns [$die dy]] $planned_height 0.01]} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, planned $planned_width x $planned_height"
}
# Filler and decap cells of a final database are left out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
incr checked

# macros by level
proc macro_row_check {} {
  set core [[ord::get_db_block] getCoreArea]
  set keys [instances_of fakeram_256x64]
  set ids [instances_of fakeram7_256x32]
  if {[llength $keys] != 8 || [llength $ids] != 8} {
    fail "expected 8 key and 8 ID macros, found [llength $keys] and [llength $ids]"
    return
  }
  foreach inst [concat $keys $ids] {
    set box [$inst getBBox]
    if {![near [microns [$box yMax]] [microns [$core yMax]] 0.1]} {
      fail "macro [$inst getName] is not on the north edge of the core"
    }
  }
  foreach inst $keys {
    if {[$inst getOrient] ne "MY"} {
      fail "key macro [$inst getName] is [$inst getOrient], expected MY"
    }
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set partner [[ord::get_db_block] findInst [string map {u_key_ram u_id_ram} [$inst getName]]]
    if {$partner eq "NULL"} {
      fail "bank $bank has no ID macro"
      continue
    }
    set channel [microns [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]]
    if {$channel < 5.0 || $channel > 7.0} {
      fail "bank $bank pin channel is $channel um, expected about 6"
    }
  }
  foreach inst $ids {
    if {[$inst getOrient] ne "R0"} {
      fail "ID macro [$inst getName] is [$inst getOrient], expected R0"
    }
  }
}

proc quadrant_check {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set expected {0 {west north R0} 1 {east north MY} 2 {west south MX} 3 {east south R180}}
  set slices [instances_of sort_slice]
  if {[llength $slices] != 4} {
    fail "expected 4 slices, found [llength $slices]"
    return
  }
  set boxes {}
  foreach inst $slices {
    regexp {u_slice(\d)} [$inst getName] -> index
    lassign [dict get $expected $index] column row orientation
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($x < $middle_x ? "west" : "east") ne $column || ($y < $middle_y ? "south" : "north") ne $row} {
      fail "slice $index is not in the $row-$column quadrant"
    }
    if {[$inst getOrient] ne $orientation} {
      fail "slice $index is [$inst getOrient], expected $orientation"
    }
    dict set boxes $column$row [box_um $box]
  }
  foreach row {north south} {
    set gap [expr {[lindex [dict get $boxes east$row] 0] - [lindex [dict get $boxes west$row] 2]}]
    if {$gap > 12.01} {
      fail "$row slices are $gap um apart, at most 12"
    }
    puts [format "%s slices %.2f um apart" $row $gap]
  }
  # On a final database the spine is reported only, because it is set by the slices' height.
  set spine [expr {[lindex [dict get $boxes westnorth] 1] - [lindex [dict get $boxes westsouth] 3]}]
  set file [open flow/floorplan_sizes.txt]
  regexp -line {^spine +(\S+) um high} [read $file] -> planned_spine
  close $file
  if {!$::targets && abs($spine - $planned_spine) > 1.0} {
    fail "spine is $spine um high, planned $planned_spine"
  }
  puts [format "spine %.2f um high" $spine]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {![near $ratio 2.0 0.002]} {
    fail "top is [format %.3f $ratio]:1, expected 2:1"
  }
  foreach inst [instances_of fakeram7_64x256] {
    set box [box_um [$inst getBBox]]
    if {[lindex $box 1] < [lindex [dict get $boxes westsouth] 3] || [lindex $box 3] > [lindex [dict get $boxes westnorth] 1]} {
      fail "reorder buffer macro [$inst getName] is not in the spine"
    }
  }
}

proc keepout_check {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {[microns [$die xMax]] * 2.0 / 3.0}]
  set y [expr {[microns [$die yMax]] / 2.0}]
  set wanted [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[near [lindex $box 0] [lindex $wanted 0] 0.5] && [near [lindex $box 2] [lindex $wanted 2] 0.5]
        && [near [lindex $box 1] [lindex $wanted 1] 0.5] && [near [lindex $box 3] [lindex $wanted 3] 0.5]} {
      set found 1
    }
  }
  if {!$found} {
    fail "no 40 x 40 um placement blockage at ($x, $y)"
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [box_um [$obstruction getBBox]]
    if {[lindex $box 0] <= [lindex $wanted 0] + 0.01 && [lindex $box 2] >= [lindex $wanted 2] - 0.01
        && [lindex $box 1] <= [lindex $wanted 1] + 0.01 && [lindex $box 3] >= [lindex $wanted 3] - 0.01} {
      dict set layers [[[$obstruction getBBox] getTechLayer] getName] 1
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $layers $layer]} {
      fail "keep-out is not blocked on $layer"
    }
  }
  lassign [lmap value $wanted {dbu $value}] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] < $x2 && $x1 < [$sbox xMax] && [$sbox yMin] < $y2 && $y1 < [$sbox yMax]} {
          fail "supply wire of [$net getName] crosses the keep-out"
          return
        }
      }
    }
  }
  set crossing 0
  set wires 0
  set near {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wires
    set hit [wire_in_box $wire $x1 $y1 $x2 $y2]
    if {$hit eq "near"} {
      lappend near [$net getName]
      continue
    }
    if {$hit ne ""} {
      incr crossing
      if {$crossing <= 10} {
        fail "routed net [$net getName] has a $hit in the keep-out"
      }
    }
  }
  if {[llength $near] > 0} {
    set hits [def_patches_in_box $near $x1 $y1 $x2 $y2]
    foreach hit $hits {
      incr crossing
      if {$crossing <= 10} {
        fail "routed net [lindex $hit 0] has a [lindex $hit 1] patch in the keep-out (DEF)"
      }
    }
    puts "patches within 0.2 um of the keep-out, read from the DEF: [llength $near] nets, [llength $hits] inside"
  }
  if {$crossing > 10} {
    fail "$crossing routed nets enter the keep-out"
  }
  puts [format "keep-out at (%.2f, %.2f) to (%.2f, %.2f) um, %d routed nets read" {*}$wanted $wires]
}

# The patches (RECT) of the named nets that overlap a box on M1 to M7, read from the DEF beside the
# checked database, as {net layer} pairs. A missing DEF or a named net that the DEF lacks fails.
proc def_patches_in_box {names x1 y1 x2 y2} {
  set def_file [file rootname $::database].def
  if {![file exists $def_file]} {
    fail "patches near the keep-out cannot be read: no $def_file"
    return {}
  }
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set found {}
  set hits {}
  set file [open $def_file]
  set in_nets 0
  set current ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set name [string map {\\ {}} $name]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$current ne ""} {
        dict set found $current 1
      }
    }
    if {$current eq ""} continue
    if {[regexp {(M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
           -> layer x y dx1 dy1 dx2 dy2]} {
      if {$x + $dx1 < $x2 && $x1 < $x + $dx2 && $y + $dy1 < $y2 && $y1 < $y + $dy2 && [layer_number $layer] <= 7} {
        lappend hits [list $current $layer]
      }
    } elseif {[string first RECT $line] >= 0} {
      fail "unparsed patch in $def_file: [string trim $line]"
    }
    if {[string first ";" $line] >= 0} {
      set current ""
    }
  }
  close $file
  foreach name [dict keys $wanted] {
    if {![dict exists $found $name]} {
      fail "net $name is not in $def_file"
    }
  }
  return [lsort -unique $hits]
}

# The first wire or via of a routed net that overlaps a box on M1 to M7, as "LAYER wire" or
# "LAYER via"; empty when none does. Points and vias are decoded in order along each path.
proc wire_in_box {wire x1 y1 x2 y2} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $point] > 2} {
        set point [lrange $point 0 1]
      }
      lassign $point x y
      if {$last eq ""} {
        set last [list $x $y]
      }
      lassign $last lx ly
      set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
      if {[expr {min($x, $lx) - $width}] < $x2 && $x1 < [expr {max($x, $lx) + $width}]
          && [expr {min($y, $ly) - $width}] < $y2 && $y1 < [expr {max($y, $ly) + $width}]
          && [layer_number $layer] <= 7} {
        return "$layer wire"
      }
      set last [list $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set lower [[$via getBottomLayer] getName]
      set upper [[$via getTopLayer] getName]
      lassign $last x y
      if {$x ne "" && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2 && [layer_number $lower] <= 7} {
        return "[$via getName] via"
      }
      set layer [expr {$layer eq $lower ? $upper : $lower}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The Tcl binding cannot return a patch's offsets (getRect takes them as output arguments), so
      # a patch within 0.2 um of the box is reported as "near", and the caller reads its rectangle
      # from the DEF.
      set reach [dbu 0.2]
      lassign $last x y
      if {$x ne "" && $x - $reach < $x2 && $x1 < $x + $reach && $y - $reach < $y2 && $y1 < $y + $reach
          && [layer_number $layer] <= 7} {
        return "near"
      }
    }
  }
  return ""
}

if {$level eq "sort_slice"} {
  macro_row_check
  if {![near $utilization 46.0 4.0]} {
    fail [format "utilization %.1f%%, planned 46%%" $utilization]
  }
} else {
  quadrant_check
  keepout_check
}
incr checked

# pins: side, place along the edge and layer
proc pin_box {bterm} {
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
  return $box
}

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set pin_rules {}
if {$level eq "sort_slice"} {
  set pin_rules {{clk* south} {* south}}
} else {
  set pin_rules {{l2_* south} {emit_* north} {apb_* west} {scan_* west} {test_mode west} {clk south} {rst_n south}}
}
set width [microns [$die xMax]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_supply_layer]} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], above $top_supply_layer"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[layer_number $layer] > [layer_number $top_layer]} {
    fail "pin $name on $layer, above $top_layer"
  }
  foreach rule $pin_rules {
    lassign $rule pattern wanted
    if {![string match $pattern $name]} continue
    if {$side ne $wanted} {
      fail "pin $name is on the $side edge, expected $wanted"
    }
    break
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$level eq "sort_slice"} {
    if {$name eq "clk"} {
      if {![near $x [expr {$width / 2.0}] 1.0]} {
        fail "clk is at x = $x um, not at the middle of the spine edge"
      }
    } elseif {$x < $width - 82.0} {
      fail "pin $name at x = $x um is outside the port group at the east end"
    }
  } else {
    lassign [die_size sort_slice] slice_width
    if {[string match l2_* $name] || [string match emit_* $name]} {
      if {$x > 2.16 + $slice_width} {
        fail "pin $name at x = $x um is not over the western slice"
      }
    }
  }
}
incr checked

# flow settings: routing layers
if {[config_value MAX_ROUTING_LAYER] ne $top_layer} {
  fail "flow routes to [config_value MAX_ROUTING_LAYER], the specification's top layer is $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_supply_layer]} {
        fail "supply wire of [$net getName] on $layer, above $top_supply_layer"
        break
      }
    }
  }
}
incr checked

# scan chains
# Each chain is followed from its scan_in port through SI and QN, across buffers, to its scan_out port.
# The next chain element on a net, searched through the buffers that repair put on it
proc next_hop {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets] && $k < 200} {incr k} {
    set net [lindex $nets $k]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list block $iterm]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none ""]
}

set on_chain {}
set chain_clock {}
foreach item $chains {
  lassign $item number clock
  dict set chain_clock $number $clock
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
  set net [$bterm getNet]
  set flops 0
  set roots {}
  set last ""
  set end ""
  for {set hops 0} {$hops < 200000} {incr hops} {
    lassign [next_hop $net] kind object
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "flop"} {
      incr flops
      dict set on_chain [$object getName] $number
      set root [clock_root [$object findITerm CLK]]
      if {[llength $roots] && [lindex $roots end] ne $root && $last ne "latch"} {
        fail "chain $number crosses from [lindex $roots end] to $root without a lockup latch"
      }
      lappend roots $root
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set last latch
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "block"} {
      # a slice's own chain, which its own check holds
      set slice [$object getInst]
      regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> inner
      regexp {u_slice(\d)} [$slice getName] -> index
      if {$number != $index * 4 + $inner} {
        fail "chain $number enters slice $index on its chain $inner"
      }
      set net [[$slice findITerm "scan_out\[$inner\]"] getNet]
      set last "slice"
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  if {$end ne "scan_out\[$number\]"} {
    fail "chain $number does not reach scan_out\[$number\]"
    continue
  }
  if {$last ne "slice"} {
    if {!$flops} {
      fail "chain $number holds no flop"
      continue
    }
    if {[dict exists $chain_clock $number] && [lsort -unique $roots] ne [list [dict get $chain_clock $number]]} {
      fail "chain $number shifts on [lsort -unique $roots], expected [dict get $chain_clock $number]"
    }
    if {[is_synchronizer_input [$block findInst $last]]} {
      fail "chain $number ends on a synchronizer's first stage $last"
    }
  }
  if {$last eq "slice"} {
    puts "scan chain $number: through a slice to $end"
  } else {
    puts "scan chain $number: $flops flops to $end"
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] is no scan flop"
  }
}
incr checked

# targets on the finished layout
# Vt share of the level's own cells, taps, fill and macros left out
proc vt_share_check {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|fakeram)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    fail "no standard cells to count"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "SLVT %.1f%% of %d cells" $share $cells]
  if {$share > 35.0} {
    fail [format "SLVT is %.1f%% of the cells, at most 35%%" $share]
  }
}

# Design review B2: the synthesis with every flop as its scan twin, the macros and the taps over the
# slice's core must stay at the planned 46%. The cell counts come from the synthesis statistics,
# whose areas are rounded, so each cell is measured from its master.
proc synthesis_area_check {} {
  set stat_file $::build/synth_stat.txt
  if {![file exists $stat_file]} {
    fail "no $stat_file for the synthesis area"
    return
  }
  set text [read [open $stat_file]]
  if {![regexp -line {^\s*(\d+)\s+\S+\s+cells\s*$} $text -> total]} {
    fail "$stat_file gives no cell count"
    return
  }
  set db [ord::get_db]
  set counted 0
  set area 0.0
  set flops 0
  set listing [lindex [regexp -inline {\n\s*\d+\s+\S+\s+cells\s*\n(.*?)\n\s*\n} $text] 1]
  foreach {line count name} [regexp -all -inline -line {^\s*(\d+)\s+[0-9][0-9.E+-]*\s+(\w+)\s*$} $listing] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set name SDFHx${drive}_ASAP7_75t_$vt
      incr flops $count
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail "synthesis cell $name has no master in the database"
      return
    }
    set area [expr {$area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr counted $count
  }
  if {$counted != $total} {
    fail "$stat_file lists $counted cells, its total is $total"
    return
  }
  set taps [instances_of TAPCELL*]
  if {[llength $taps]} {
    set master [[lindex $taps 0] getMaster]
    set area [expr {$area + [llength $taps] * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set share [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
  puts [format "synthesis with scan: %d cells, %d flops as scan flops, %d taps, %.1f um2, %.1f%% of the core" \
    $total $flops [llength $taps] $area $share]
  if {![near $share 46.0 4.0]} {
    fail [format "synthesis with scan fills %.1f%% of the core, planned 46%%" $share]
  }
}

# clock groups report of a level at SS: group name to {pins min median max skew}
proc clock_groups {level} {
  set file $::env(FLOW_CHECK_CLOCKS)/$level/clock_groups_SS.rpt
  if {![file exists $file]} {
    fail "no clock groups report $file"
    return {}
  }
  set groups {}
  set text [read [open $file]]
  if {[regexp -line {^database (\S+), } $text -> source]} {
    puts "clock groups of $level from $source"
  }
  foreach line [split $text \n] {
    if {[regexp {^(\w+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$} $line -> name pins low middle high skew]} {
      dict set groups $name [list $pins $low $middle $high $skew]
    }
  }
  return $groups
}

# Design review B3: port registers early, slice-facing registers with the slices' flops
proc clock_target_check {} {
  set top [clock_groups bvh_sort]
  set slice [clock_groups sort_slice]
  set tolerance [expr {0.05 * 937.5}]
  foreach {level groups names} [list bvh_sort $top {l2_port_registers emit_port_registers slice_facing_registers
      slice_clock_pins} sort_slice $slice {port_registers}] {
    foreach name $names {
      if {![dict exists $groups $name]} {
        fail "clock groups report of $level has no $name"
        return
      }
    }
  }
  foreach name {l2_port_registers emit_port_registers} {
    set high [lindex [dict get $top $name] 3]
    puts [format "%s latency at most %.1f ps at SS" $name $high]
    if {$high > 250.0} {
      fail [format "%s reach %.1f ps at SS, target 250 ps or less" $name $high]
    }
  }
  set insertion [lindex [dict get $slice port_registers] 2]
  set pin [lindex [dict get $top slice_clock_pins] 2]
  set wanted [expr {$pin + $insertion}]
  lassign [dict get $top slice_facing_registers] pins low middle high
  puts [format "slice-facing registers %.1f to %.1f ps, slice pin %.1f ps plus insertion %.1f ps gives %.1f ps" \
    $low $high $pin $insertion $wanted]
  if {abs($low - $wanted) > $tolerance || abs($high - $wanted) > $tolerance} {
    fail [format "slice-facing registers span %.1f to %.1f ps, more than %.1f ps from %.1f ps" \
      $low $high $tolerance $wanted]
  }
}

if {$targets} {
  vt_share_check
  if {$level eq "sort_slice"} {
    synthesis_area_check
  } else {
    clock_target_check
  }
  incr checked
}

foreach message [lrange $failures 0 49] {
  puts "FLOORPLAN CHECK FAILED: $message"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK: [llength $failures] failures"
  if {$targets} {
    puts "TARGETS CHECK FAIL: $level, [llength $failures] failures"
  }
  exit 1
}
if {$targets} {
  puts "TARGETS CHECK PASS: $level passes $checked groups (size, macros, keep-out, pins, layers, chains, targets)"
} else {
  puts "FLOORPLAN CHECK: $level passes $checked groups (size, macros, pins, layers, chains)"
}
