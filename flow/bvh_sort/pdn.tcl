# bvh_sort power grid: spine rails and straps, M7 straps joining the slices, pins on M7

source flow/common.tcl
open_stage $build/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid in the spine, and M7 straps over the whole die
# The keep-out's obstructions cut the straps, so that no supply metal crosses it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
source flow/bvh_sort/straps.tcl
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
  -offset $m7_strap_offset
# a strap pair centred over each slice column (straps.tcl)
set columns [slice_centre_columns]
if {[llength $columns] != 2} {
  error "found slice columns at $columns um, expected two"
}
set core_west [microns [[[ord::get_db_block] getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch [expr {[lindex $columns 1] - [lindex $columns 0]}] -offset [expr {[centre_pair_first [lindex $columns 0]] - $core_west}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart where the rules want 45, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slice -macro -cells sort_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# reorder buffer macros: supply pins on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_stage $build/2_pdn.odb
