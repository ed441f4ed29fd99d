slice-route-4: the slice rebuilt from an empty build folder, through its detailed route
=====================================================================================

The machine was replaced between two working days, and the build folder with it. Commands, in a worktree of commit
0ec3644 with build/ a link to a new, empty folder: ``make FLOW_THREADS=8 sort_slice-cts sort_slice-early-views``,
``make FLOW_THREADS=8 sort_slice-grt``, ``make FLOW_THREADS=10 sort_slice-route``, the thread counts of slice-place-6,
slice-cts-3 and slice-route-3. Beside them, ``make FLOW_THREADS=5 bvh_sort-cts`` rebuilt the top through its clock
tree on the slice's early views (runs top-place-12 and top-cts-8), and a CI run of commit 0ec3644 (29 min).

Every figure that the earlier runs recorded came out the same; the earlier runs were made stage by stage over several
days, with some stamps of the slice written by hand after edits that act only at the top (README, Known gaps), and
this is the first build of the slice from an empty folder through its route:

.. list-table::
   :header-rows: 1

   * - stage
     - earlier run
     - this run
   * - synthesis
     - 72,266 cells, 17,878.1 um2 (slice-place-6)
     - the same
   * - placement
     - +0.1 ps, 73,119 cells, 16,023 scan flops, SLVT 10.7%, 46.3% (slice-place-6)
     - the same; 603.0 s
   * - clock tree
     - setup +1.5 ps, hold +9.4 ps, 5,571 hold buffers (slice-cts-3)
     - the same; 198.6 s
   * - global route and repair
     - setup -8.0 ps (TNS -18.4 ps), hold +14.4 ps, 3,427 hold buffers (slice-route-3)
     - the same; 1,635.6 s
   * - detailed route, violations after passes 0 to 7
     - 29,968, 5,329, 3,869, 99, 8, 4, 4, 0 (slice-route-3)
     - the same
   * - detailed route, time and memory
     - 1 h 21 min of routing, 33.4 GB, 10 threads beside the top's placement
     - 1 h 58 min (7,107 s), 35.3 GB, 10 threads beside the top's placement and clock tree on 5

The passes took longer on this machine (pass 1: 39 min against 30 min), with the same counts. The top's placement
and clock tree also repeat their earlier figures: setup -84.0 ps (TNS -678.8 ps) placed, as in top-place-11, and
setup -17.1 ps (TNS -71.5 ps) and hold +9.6 ps after the tree, as in top-cts-7 (both at commit 67e404b; the top's
floorplan and placement inputs have not changed since).

The slice's incremental ECO round then ran on this route (run slice-eco-5).
