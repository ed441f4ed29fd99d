top-route-6: the top placed, clocked and routed again on the slice's new views
===============================================================================

The slice's views changed twice since the top was last built: its final database is now the incremental ECO round
with the clock root net routed again (slice-eco-6), and every view is written with no port driver (commit 6402dcf,
run slice-views-1). The top's stages read the slice's early views (its clock-tree database) up to the top's clock
tree, and the final views from the global route on. This run builds the top again on them, in the build folder of
slice-eco-6, at commit 6402dcf for placement and clock tree and 6581b6d from the global route on (the two commits
differ only in the slice's last stage; the top's stages read the same files).

Commands: ``make FLOW_THREADS=5 bvh_sort-cts``, ``make FLOW_THREADS=5 bvh_sort-grt``, ``make FLOW_THREADS=10
bvh_sort-route``. The top's synthesis and floorplan ran again on the new early views and gave the same databases,
so make would have kept the old placement: the placement stamp does not hash the slice's views (README, known gaps).
That stamp was removed by hand before the second command above was started, so the top was placed again on the new
views; a first start of the clock tree on the old placement was stopped.

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - setup WNS / TNS (ps)
     - hold
     - other
     - time, peak memory
   * - placement
     - top-place-13
     - -85.6 / -675.6 (SS, ideal clocks)
     - 
     - 100,321 cells, SLVT 24.1%, utilization 79.1% (top-place-12: -84.0 / -678.8, 100,264 cells)
     - 885.6 s, 2.6 GB
   * - clock tree and repairs
     - top-cts-9
     - -14.6 / -206.6
     - +9.7 ps, 570 hold buffers
     - latest slice -0.9 ps against its registers (top-cts-8: -17.1 ps, +9.6 ps)
     - 431.3 s, 2.7 GB
   * - global route and repairs
     - top-grt-10
     - -97.4 / -1,701.1 (repaired nets from placement); -190.6 before the repairs
     - +20.0 ps, 3,807 hold buffers (hold -44.8 ps before)
     - overflow 650 (554 in top-grt-9)
     - 539.3 s, 5.1 GB
   * - detailed route
     - top-route-6
     - -125.5 / -8,929.8 at its own global route; -139.7 / -5,154.3 extracted
     - -1.0 ps at its global route; -5.7 ps extracted
     - 0 violations after 38 passes (25,401 after the first, 57 after the fourth, 14 from pass 7 to 18, 7 from
       pass 19 to 36), no antenna violation
     - 4,065.5 s (router 3,978 s), 25.5 GB

The extracted figures are the first lines of the ECO stage that reads this route (top-eco-6). Against top-route-5 (the
old views): setup -139.7 ps against -94.5 ps, hold -5.7 ps against -36.8 ps. The stricter input hold of the new
fast view (slice-views-1) shows as more hold buffers at the global route (3,807 against 3,399) and less hold left
after the route.

Worst setup paths of the extracted route (a probe session outside the flow: 5_route.odb with 5_route.spef, SS only,
``report_checks``)::

    u_scatter_crossbar.g_destination[1].g_lane[0].entry[51]$_DFF_P_/D   -139.73
    u_lane_allocator.fit_two[45]$_SDFF_PP0_/D                          -100.76
    u_lane_allocator.fit_two[66]$_SDFF_PP0_/D                           -99.62
    u_lane_allocator.fit_two[65]$_SDFF_PP0_/D                           -95.66
    u_lane_allocator.fit_one[66]$_SDFF_PP0_/D                           -94.87

The first is one path from ``u_scatter_crossbar.sort_phase``: its last gate, an OR3x1, drives 29.7 fF with a slew of
478 ps into a register that the tree clocks 155 ps before the launching one (615.0 against 770.1 ps), a slew repair
for the ECO stage. The rest are the lane allocator's fit registers, which bound the top in every earlier run.
