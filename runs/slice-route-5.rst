slice-route-5: the slice rebuilt from an empty build folder on a new machine
==========================================================================

The machine was replaced, and the build folder with it. The slice's RTL and flow files are those of commit 6581b6d
(the RTL change of commit 27feaa5 is in the top only), so the slice is rebuilt to the same layout. Commands, in a
worktree of commit 27feaa5's files with build/ a link to a new, empty folder, at the thread counts of the earlier
runs: ``make FLOW_THREADS=8 sort_slice-cts sort_slice-early-views``, ``make FLOW_THREADS=8 sort_slice-grt``, ``make
FLOW_THREADS=10 sort_slice-route``, then the incremental round and the clock-root stage (``make FLOW_THREADS=3
sort_slice-eco-incremental-timed``, ``make FLOW_THREADS=10 sort_slice-eco-incremental``, ``make FLOW_THREADS=10
sort_slice-eco-clock-root``), the final stage, GDS and views. Beside them ran the top's placement and clock tree on 5
threads (runs top-place-14 and top-cts-10), the bench and mutant runs of bench-8, and one CI run of commit 24d0542
(35 min, passed).

.. list-table::
   :header-rows: 1

   * - stage
     - earlier run
     - this run
   * - synthesis
     - 72,266 cells, 17,878.1 um2 (slice-route-4)
     - the same
   * - placement
     - +0.1 ps, 73,119 cells, 16,023 scan flops, SLVT 10.7%, 46.3%; 603.0 s (slice-route-4)
     - the same; 752.9 s
   * - clock tree
     - setup +1.5 ps, hold +9.4 ps, 5,571 hold buffers; 198.6 s (slice-route-4)
     - the same; 199.0 s
   * - global route and repair
     - setup -8.0 ps (TNS -18.4 ps), hold +14.4 ps, 3,427 hold buffers; 1,635.6 s (slice-route-4)
     - the same; 1,830.6 s
   * - detailed route, violations after passes 0 and 1
     - 29,968 and 5,329 (slice-route-4)
     - the same

The later stages were still running when this record was written.
