# Scan flops: every plain flop becomes its scan twin, with SE on scan_en

source flow/common.tcl
open_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# OpenROAD's scan_replace crashes on ASAP7, so the flops are swapped here. DFFHQN and SDFH share
# D, CLK and QN; SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  # swapMaster refuses masters with other pins, so the flop is made anew under its own name
  set flop [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# ASAP7's scan flops have no asynchronous reset, so the reset synchronizers' flops stay out of scan.
set left {}
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASR* $name]} {
    incr kept
  } elseif {[string match DFF* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
puts "kept $kept flops with an asynchronous reset out of scan"
puts "swapped $swapped flops to scan flops"

write_stage $build/2_scan.odb
