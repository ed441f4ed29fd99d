# Scan chain stitching by location, after global placement

# clock port that a register's clock pin hangs on, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# first stage of a two-flop synchronizer, by the wrapper's register name
proc is_synchronizer_input {inst} {
  return [regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through bands of the given height, south to north.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Chain order by clock-gate group: the registers behind each clock gate in one serpentine, the
# groups in serpentine order of their centres, and the free registers last. The tree puts a gate's
# registers later than the free ones (slice-cts-1: 54 ps at SS, 114 ps at FF), so every link from a
# free register into a gated one is a hold path in shift; ordered by location alone, the slice's
# chains crossed between groups at most links and took about 8,400 hold buffers on scan inputs
# (slice-route-1). Grouped, a chain crosses once for each gate that it passes.
proc group_order {flops} {
  set groups {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $inst
  }
  set free {}
  set gated {}
  dict for {key members} $groups {
    set driver [driver_of [[[lindex $members 0] findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      set x 0
      set y 0
      foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      set n [llength $members]
      lappend gated [list [expr {$x / $n}] [expr {$y / $n}] $members]
    } else {
      lappend free {*}$members
    }
  }
  # gate groups in serpentine order of their centres, through bands of 20 um
  set band [dbu 20.0]
  set keyed {}
  foreach item $gated {
    lassign $item x y members
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[serpentine [lindex $item 2] [dbu 4.0]]
  }
  lappend order {*}[serpentine $free [dbu 4.0]]
  return $order
}

# Split the registers of one clock into count chains of equal length by x, each a serpentine.
proc order_chains {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set orders {}
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set order [group_order [lrange $sorted $first $last]]

    # A chain must not end on a synchronizer's first stage, so the nearest other flop takes the end.
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![is_synchronizer_input [lindex $order $i]]} break
    }
    if {$i < 0} {
      error "chain $k holds only synchronizer inputs"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    lappend orders $order
  }
  return $orders
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# driving cell of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_tie {inst} {
  return [expr {$inst ne "NULL" && [string match TIE* [[$inst getMaster] getName]]}]
}

# Drive an output port from a net through a buffer. The RTL ties the port low, maybe through a
# buffer that synthesis put on the port and maybe on a tie net shared with other ports.
proc drive_port {port net name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
      && [llength [$port_net getBTerms]] == 1 && [llength [$port_net getITerms]] == 1} {
    set tie_net [[$driver findITerm A] getNet]
    if {![is_tie [driver_of $tie_net]]} {
      error "$port is driven by logic, not by a tie cell"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    remove_unused_tie $tie_net
    return
  }
  if {$driver ne "NULL" && ![is_tie $driver]} {
    error "$port is driven by logic, not by a tie cell"
  }
  $bterm disconnect
  set own_net [new_net "${name}_net"]
  $bterm connect $own_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::primary_vt] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own_net
  lassign [centre_of_bterm $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  remove_unused_tie $port_net
}

# a tie cell and its net, once they feed nothing
proc remove_unused_tie {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set tie [driver_of $net]
  if {[is_tie $tie]} {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc centre_of_bterm {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# output net of a flop, made if the flop drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Stitch one chain in order from scan_in[chain] to scan_out[chain]. A lockup latch goes between
# two registers on different clock trees, so that the later one never sees the earlier one's new value.
proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last_root ""
  set lockups 0
  foreach inst $order {
    set root [clock_root [$inst findITerm CLK]]
    if {$last_root ne "" && $root ne $last_root} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::primary_vt] \
        "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      set previous [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set last_root $root
    set last_inst $inst
  }
  drive_port "scan_out\[$chain\]" $previous "scan_out_buffer_$chain"
  return $lockups
}

# registers of every clock, each chain taking its share of its clock's registers
proc stitch_level {chains} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    set numbers {}
    foreach item $chains {
      if {[lindex $item 1] eq $clock} {
        lappend numbers [lindex $item 0]
      }
    }
    if {![llength $numbers]} {
      error "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
    }
    set orders [order_chains [dict get $by_clock $clock] [llength $numbers]]
    foreach chain $numbers order $orders {
      set lockups [stitch_chain $chain $order]
      puts "scan chain $chain on $clock: [llength $order] flops, $lockups lockup latches"
    }
  }
}
