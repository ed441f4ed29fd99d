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
   * - detailed route, violations after passes 0 to 7
     - 29,968, 5,329, 3,869, 99, 8, 4, 4, 0 (slice-route-4)
     - the same
   * - detailed route, time and memory
     - 1 h 58 min (7,107 s), 35.3 GB (slice-route-4)
     - 1 h 40 min (6,029.8 s), 34.4 GB, beside the top's placement and clock tree and a CI run
   * - incremental round, timed database
     - extracted -90.0 ps and +7.2 ps before the round; +2.7 ps and +9.7 ps on the legalised cells, +12.4 ps and +9.7 ps
       after the repairs again (slice-eco-5)
     - the same; extraction 57.3 s, round 234.7 s, timing session 222.5 s
   * - incremental round, route
     - first try 6,055 and 1,200 violations after passes 0 and 1, then stopped in pass 2 on DRT-1231 at
       ``g_bank[1].u_bank.g_slot[5].word[31]``'s scan input, and the make file's retry with that net unwired
       (slice-eco-5)
     - the same stop on the same pin after the same counts (first try 3,108.7 s); the retry's passes 0 to 6 gave
       6,055, 1,197, 1,045, 27, 1, 1 and 0 violations, as in slice-eco-5, in 3,419.2 s (35.0 GB), beside one bench and
       mutant run and one coverage run
   * - clock root nets routed again
     - 0 violations after 5 passes, 44 min, 34.8 GB; final stage, extracted, setup +0.8 ps and hold +7.3 ps
       (slice-eco-6)
     - the same counts (467, 456, 456, 8, 0), 2,858.4 s (48 min), 34.7 GB; final stage, extracted, setup +0.8 ps and
       hold +7.3 ps; final stage 107.2 s, GDS and the three one-corner views 2 min

So the slice's layout on this machine repeats the one that slice-signoff-7 judged (SIGNOFF OPEN, size the only open
item), figure for figure through its final stage. The whole chain took 5 h 20 min (18:30 to 23:50 on one day). Sign-off's
slack, clocks and electrical checks pass on it with slice-signoff-7's figures (run slice-signoff-8).
