top-place-6: the top on the routed slice's views
================================================

Commands: ``make FLOW_THREADS=8 bvh_sort-place bvh_sort-image`` at commit 07cc72e plus the ECO stage's new files
(which placement doesn't read), after ``make sort_slice-views`` wrote the slice's views from its final database of
slice-route-2 (before its ECO). The slice's view now carries the routed slice's clock insertion, 317.7 ps
(``min_clock_tree_path``) to 550.5 ps (``max_clock_tree_path``) at SS, one corner per session as before. Placement
took 1,489 s (global placement 1,296 s) and 2.3 GB on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-5 (views of the placed slice)
     - top-place-6 (views of the routed slice)
   * - WNS at SS (ps)
     - +6.4
     - +15.4
   * - TNS at SS (ps)
     - 0
     - 0
   * - placed cells
     - 99,831
     - 99,816
   * - scan flops
     - 12,246
     - 12,246
   * - SLVT share
     - 24.2%
     - 24.3%
   * - utilization (slices as macros)
     - 88.6%
     - 88.6%

A first run of this placement had a clock latency of 450 ps on the top's registers and none on the slices' clock
pins before the tree, meant to stand in for the slice's insertion. It was wrong. With an ideal clock, OpenSTA takes
the macro's ``min_clock_tree_path`` off its capture time::

    907.5 ^ u_slice2/clk (sort_slice)
   -317.7  589.8   macro clock tree delay
    159.3  749.1   library setup time

so it already treats the slice as balanced to the ideal clock, and the extra latency cost the slice's inputs 450 ps
(-116.9 ps at ``u_slice3/scan_in[2]``, -52.0 ps at ``u_slice2/grant_two``). The same placement timed with the
committed constraints read +21.4 ps. The constraints were put back, and the placement above was run again on them.
