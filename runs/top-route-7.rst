top-grt-11 and top-route-7: the top's global and detailed route on the changed RTL
====================================================================================

The top of the RTL at commit 27feaa5, placed and clocked in top-place-14 and top-cts-10, routed on the routed slice's
views of slice-route-5. Commands, in a worktree of commit 8dd496f (the flow files of these stages as at 27feaa5) with
build/ the folder of slice-route-5 and top-cts-10: ``make FLOW_THREADS=5 bvh_sort-grt``, then ``make FLOW_THREADS=10
bvh_sort-route``, the route beside the slice's full sign-off run (slice-signoff-9, 3 jobs) for its first hour.

.. list-table::
   :header-rows: 1

   * - stage
     - RTL at 1823553 (top-grt-10, top-route-6)
     - RTL at 27feaa5 (this run)
   * - global route and repairs (5_1_grt)
     - setup -97.4 ps (TNS -1,701.1 ps), hold +20.0 ps, 3,807 hold buffers, overflow 650; 539.3 s, 5.1 GB
     - setup -21.8 ps (TNS -21.8 ps) with the repaired nets estimated from the placement, -149.7 ps before the
       repairs; hold +20.0 ps, 3,943 hold buffers for 2,896 endpoints (-59.4 ps before); wire overflow 707
       (bottleneck at gcell (3, 536, 383)); 581.7 s, 5.0 GB
   * - detailed route (5_route)
     - 0 violations after 38 passes; 4,065.5 s, 25.5 GB
     - 0 violations after 19 passes (25,621 after the first, 117 after the fourth, 28 from pass 6 to 17, 6 after
       pass 18), no antenna violation; the stage's own global route: overflow 897, setup -74.3 ps (TNS -3,533.1
       ps), hold -10.1 ps; 4,983.3 s, 26.9 GB
   * - extraction, read by the first ECO round (5_2_eco)
     - setup -139.7 ps, hold -5.7 ps (top-eco-6)
     - setup -80.1 ps (TNS -1,722.4 ps), hold -40.0 ps (TNS -1,889.2 ps), worst of SS and FF; 116 pins over the
       slew limit at SS (worst ``_097500_/Y`` 549.8 ps)

The first ECO round now reads the SDC after the extraction (commit 3477f71), so its input budgets count from the
reference pin that at_mean_arrival picks from extracted arrivals, as sign-off's do, where top-eco-6's counted from a
pin picked without wire delay. Its hold figure (-40.0 ps) is therefore taken against another budget than top-eco-6's;
which endpoints it lies on was not reported by the stage.
