# sort_slice, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Held low in functional mode, so every scan flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Held low in functional mode; the slice does not read it, but sign-off's modes state it.
set_case_analysis 0 [get_ports test_mode]

# port environment
# The views of the hardened slice are written without a driver on clk, because write_timing_model
# would add that driver's delay to every arc of the view.
if {[info exists ::slice_views] && $::slice_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets
# Every port is registered inside the slice and again in the top, so the period is split in half.
# The slice keeps the half after the pin, less the uncertainty, and the top keeps the other half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 470

# reset from the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# pass control from build_control
set control_in [get_ports {slice_count* pass_mode* src_half cur_shift* next_shift* pass_start hist_clear hist_read}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $budget [get_ports {busy store_level*}]
set_output_delay {*}$outside -min 0 [get_ports {busy store_level*}]

# histogram out, offsets in (prefix_scan)
set_output_delay {*}$outside -max $budget [get_ports {hist_valid hist_data*}]
set_output_delay {*}$outside -min 0 [get_ports {hist_valid hist_data*}]
set_input_delay {*}$outside -max $budget [get_ports {offset_valid offset_data*}]
set_input_delay {*}$outside -min 0 [get_ports {offset_valid offset_data*}]

# queue state and grants (lane_allocator)
set allocator_out [get_ports {enq_valid* enq_dest* credit_return*}]
set allocator_in [get_ports {grant_valid grant_queue* grant_two}]
set_output_delay {*}$outside -max $budget $allocator_out
set_output_delay {*}$outside -min 0 $allocator_out
set_input_delay {*}$outside -max $budget $allocator_in
set_input_delay {*}$outside -min 0 $allocator_in

# entries out and in (scatter_crossbar)
set crossbar_out [get_ports {out_valid* out_entry* out_pos*}]
set crossbar_in [get_ports {in_valid* in_entry* in_pos*}]
set_output_delay {*}$outside -max $budget $crossbar_out
set_output_delay {*}$outside -min 0 $crossbar_out
set_input_delay {*}$outside -max $budget $crossbar_in
set_input_delay {*}$outside -min 0 $crossbar_in

# scan chains
# The chain ports carry shift data only, which the shift mode times against the tester's budget.
# Here they take the same budget as every other slice port.
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
