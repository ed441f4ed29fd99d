# bvh_sort, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Held low in functional mode, so every scan flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Held low in functional mode, so the core reset reaches the APB side's reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# port environment
# The hand-off views are written without a driver on the clocks, because write_timing_model would
# add that driver's delay to every arc of the view.
if {[info exists ::views_session] && $::views_session} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk apb_clk}]]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder buffer's macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# L2 read channels
set l2_in [get_ports {l2_arready l2_rvalid l2_rdata* l2_rid* l2_rresp* l2_rlast}]
set l2_out [get_ports {l2_arvalid l2_arid* l2_araddr* l2_arlen* l2_arsize* l2_arburst* l2_rready}]
set_input_delay {*}$core -max 470 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 470 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# sorted output to the hierarchy emitter
set emit_in [get_ports emit_ready]
set emit_out [get_ports {emit_valid emit_data* emit_last}]
set_input_delay {*}$core -max 375 $emit_in
set_input_delay {*}$core -min 0 $emit_in
set_output_delay {*}$core -max 375 $emit_out
set_output_delay {*}$core -min 0 $emit_out

# APB registers
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan chains
# The chain ports carry shift data only, which the shift mode times against the tester's budget.
# Here the core chains keep 100 ps outside the block, because a slice's chain port lies some 330 um
# from the west edge, and chain 19 takes the APB budget (chains 0 to 18 on clk, 19 on apb_clk).
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set apb_scan_in [get_ports {scan_in[19]}]
set apb_scan_out [get_ports {scan_out[19]}]
set core_scan_in [delete_from_list $core_scan_in $apb_scan_in]
set core_scan_out [delete_from_list $core_scan_out $apb_scan_out]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 4000 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# resets
# rst_n and apb_rst_n are asserted asynchronously and released through reset_sync in each clock,
# so they are bounded to one core period from the pin instead of checked against a clock. Their
# input delay only names the clock of their own synchronizer, since the bound replaces the check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_n apb_rst_n}]
# No hold check: the synchronizers take an asynchronous release by design.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clock crossings
# Every crossing goes through sync_2ff: a four-phase handshake with data held stable while the
# request is up, and status captured on a synchronized toggle. The data must settle within one
# core period so that it is stable before the synchronized edge that samples it.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks apb_clk] -to [get_clocks clk]
# No hold check across the crossings: the capture is asynchronous to the launch by design.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
