# bvh_sort M7 supply straps: one VSS and one VDD strap a pitch, the offset to the first strap's centre
# from the core's west edge. pdn.tcl draws them, and pins.tcl keeps the L2 and emitter pins out of
# their columns.
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 10.8
set m7_strap_offset 2.0

# A strap pair over each slice column's centre
# Sign-off's drop analysis draws each slice's power along the slice's M6 supply stripes at its centre
# column, which lay 5.0 um from the nearest strap pair: 3.45% of drop at the slices (run
# top-signoff-1). With a pair centred on each slice column the slices read 0.62% in a probe of the
# grid alone (top-ir-1). The pair's gap lies on the centre.
proc slice_centre_columns {} {
  set columns {}
  foreach inst [instances_of sort_slice] {
    set box [$inst getBBox]
    set centre [format %.3f [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]]
    if {$centre ni $columns} {
      lappend columns $centre
    }
  }
  return [lsort -real $columns]
}
# centre of a centred pair's first (VSS) strap
proc centre_pair_first {column} {
  return [expr {$column - ($::m7_strap_width + $::m7_strap_spacing) / 2.0}]
}
