# bvh_sort M7 supply straps: one VSS and one VDD strap a pitch, the offset to the first strap's centre
# from the core's west edge. pdn.tcl draws them, and pins.tcl keeps the L2 and emitter pins out of
# their columns.
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
