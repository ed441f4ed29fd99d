slice-views-1: the slice's fast view with and without drivers on its data inputs
=================================================================================

Question: does write_timing_model count the driving cell that the slice's SDC puts on its data inputs
(``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R``) into the view's arcs? The top times its own driver on each of
those pins, so a driver inside the view's arcs would be counted twice: once more for setup, and once less for hold.

Run, on the slice's final database of slice-eco-5 (5_4_eco) in the build folder of that run, at commit 0c9a9ea: the
view stage of the make file, ``FLOW_VIEW_STAGE=6_final FLOW_VIEW_CORNER=FF flow/run_stage.sh sort_slice ...
flow/views.tcl`` with FLOW_VIEW_DIR pointing to a scratch folder, once with flow/views.tcl as committed (50.3 s,
1.5 GB) and once with a scratch copy of it that made ``set_driving_cell`` do nothing before the SDC was read (48.9 s).
Both sessions loaded the FF corner alone. The two fast views were compared arc by arc (702 hold and 702 setup
constraints on 351 input pins; scalar tables)::

    hold_rising   702 arcs: the view without drivers is 2.48 to 12.70 ps larger, 3.75 ps on average
    setup_rising  702 arcs: 2.64 to 12.72 ps smaller, 3.91 ps on average
    clock tree arcs (min/max_clock_tree_path): no change

The largest differences are on the scan inputs (``scan_in[1]`` hold 102.1 ps with the driver, 114.8 ps without;
``scan_in[0]`` 73.8 and 86.1 ps); ``grant_two``, a functional input, reads 112.4 ps and 116.3 ps.

So the driver is inside the arcs, and the views written so far were short on every input's hold at the top by that
much (optimistic), and long on setup. flow/views.tcl now makes ``set_driving_cell`` do nothing in a view session
(commit 6402dcf); the clock ports had been written without a driver already. The slice's early and final views and
the top's views change with it, so the top is placed and routed again on them. The slow and typical views were not
compared in this run.
