name,figure,value
bvh_sort,bench_bounds_cycles_in_order,524
bvh_sort,bench_bounds_cycles_interleaved,559
bvh_sort,bench_drain_idle_cycles,27
bvh_sort,bench_pass_cycles,640
bvh_sort,bench_shuffled_pass_cycles,636
bvh_sort,bench_torus_pass_cycles,619
bvh_sort,cell_area_um2,13448.8
bvh_sort,core_area_um2,238988
bvh_sort,die_area_um2,243605
bvh_sort,excepted_endpoints,1396
bvh_sort,exceptions,16
bvh_sort,hold_slack_ns,0.006689
bvh_sort,max_delays_ns,0.9375
bvh_sort,period_ns,0.9375
bvh_sort,power_mw,455.674
bvh_sort,setup_slack_ns,0.009987
bvh_sort,synth_cells,94367
bvh_sort,timed_endpoints,53576
bvh_sort,wire_length_um,917407
sort_slice,bench_bounds_cycles_in_order,524
sort_slice,bench_bounds_cycles_interleaved,559
sort_slice,bench_drain_idle_cycles,27
sort_slice,bench_pass_cycles,640
sort_slice,bench_shuffled_pass_cycles,636
sort_slice,bench_torus_pass_cycles,619
sort_slice,cell_area_um2,12261.1
sort_slice,core_area_um2,42247.9
sort_slice,die_area_um2,43253.6
sort_slice,excepted_endpoints,0
sort_slice,exceptions,4
sort_slice,hold_slack_ns,0.007295
sort_slice,period_ns,0.9375
sort_slice,power_mw,105.302
sort_slice,setup_slack_ns,0.004397
sort_slice,synth_cells,72250
sort_slice,timed_endpoints,66832
sort_slice,wire_length_um,805806
