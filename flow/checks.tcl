# Checks at the end of global placement: the flow stops on any of them

# every endpoint and port constrained, as check_setup sees it
proc constraint_problems {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [read $file]
  close $file
  set problems {}
  foreach line [split $text \n] {
    if {[string match Warning* $line] || [string match Error* $line]} {
      lappend problems "check_setup: [string trim $line]"
    }
  }
  return $problems
}

# names in the SDC that matched nothing, recorded while it was read
proc sdc_problems {} {
  set problems {}
  foreach lookup $::unmatched_sdc {
    lappend problems "SDC name matches nothing: $lookup"
  }
  return $problems
}

# macros fixed inside the core, on the manufacturing grid, apart from each other
proc macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {![inside $inst $core]} {
      lappend problems "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {[$second getId] <= [$first getId]} continue
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  return $problems
}

# every supply pin on a supply net of its kind, and each net one connected grid
proc supply_problems {} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }

  # Cells are off their rows until detailed placement, so the grid is checked here without them,
  # and each macro is held to a via of each supply net landing on its pins.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no supply net $name"
      continue
    }
    if {[catch {check_power_grid -net $name -floorplanning -error_file $::build/reports/grid_$name.rpt} message]} {
      lappend problems "grid $name: $message"
    }
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend vias $sbox
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set layers {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $name} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
      set box [$inst getBBox]
      set landed 0
      foreach via $vias {
        set bottom [via_bottom_layer $via]
        if {![dict exists $layers $bottom]} continue
        if {[$via xMin] < [$box xMax] && [$box xMin] < [$via xMax] && [$via yMin] < [$box yMax] && [$box yMin] < [$via yMax]} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        lappend problems "supply pin [$inst getName]/$name reaches no grid via"
      }
    }
  }
  return $problems
}

proc via_bottom_layer {sbox} {
  set via [$sbox getBlockVia]
  if {$via ne "NULL"} {
    return [[$via getBottomLayer] getName]
  }
  return [[[$sbox getTechVia] getBottomLayer] getName]
}

proc run_flow_checks {} {
  file mkdir $::build/reports
  set problems [concat \
    [constraint_problems $::build/reports/check_setup.rpt] \
    [sdc_problems] \
    [macro_problems] \
    [supply_problems]]
  foreach problem [lrange $problems 0 49] {
    puts "FLOW CHECK FAILED: $problem"
  }
  if {[llength $problems]} {
    puts "FLOW CHECK: [llength $problems] problems after global placement"
    exit 1
  }
  puts "FLOW CHECK: constraints, SDC names, macros and supplies are clean"
}
