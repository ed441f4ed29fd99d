Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
the specification's uncertainty; at placement the clocks are ideal. Records of the runs are in this folder under the
run's name. runs/reports holds summaries copied unchanged from build/LEVEL/reports, where the flow's stages write
them (flow/place.tcl, flow/cts.tcl and flow/route.tcl); each file is named after its run. runs/signoff.csv is
generated: ``signoff run signoff/LEVEL.toml --record`` writes it, and the sign-off check ``record`` compares later runs
with it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - model-1
     - e509eb2
     - model
     - cycle model and Murphi models
     - 
     - 
     - 
     - 
     - 
     - sphere worst pass 601 cycles
   * - bench-1
     - af83a7e
     - bvh_sort RTL
     - 11 bench runs, all pass
     - 
     - 
     - 
     - 
     - 
     - pass_cycles 642
   * - slice-place-1
     - af83a7e
     - sort_slice
     - global and detailed placement
     - -39.6
     - -826.9
     - not run
     - not run
     - not run
     - 74,020 cells, 46.7% utilization
   * - top-synth-1
     - af83a7e
     - bvh_sort
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 82,864 cells of its own
   * - bench-2
     - d99ddf5
     - bvh_sort RTL
     - 11 bench runs, all pass
     - 
     - 
     - 
     - 
     - 
     - pass_cycles 640
   * - slice-place-2
     - 9e11948
     - sort_slice
     - global and detailed placement, floorplan check
     - -10.0
     - -29.6
     - not run
     - not run
     - not run
     - 73,341 cells, 46.6% utilization
   * - top-place-1
     - 6bebaf9
     - bvh_sort
     - failed in detailed placement (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-place-2
     - 6bebaf9 with the flow change of the next commit
     - bvh_sort
     - global and detailed placement
     - -220.9
     - -53,011
     - not run
     - not run
     - not run
     - 86,150 cells, 88.1% with the slices
   * - slice-place-3
     - 687baa3
     - sort_slice
     - global and detailed placement, floorplan check
     - -21.6
     - -7,543
     - not run
     - not run
     - not run
     - 73,175 cells, 46.5% utilization
   * - top-place-2, repeated
     - c96cd57
     - bvh_sort
     - placement, 100 ps functional budget on the scan ports (run before that commit, on its files)
     - -162.6
     - -27,641
     - not run
     - not run
     - not run
     - 86,209 cells, 88.1%
   * - slice-place-4
     - 7722f7b
     - sort_slice
     - placement of the registered gate enables
     - -25.0
     - -390.3
     - not run
     - not run
     - not run
     - 73,952 cells, 46.7%, 16.0% SLVT
   * - slice-cts-1
     - 8dfaa9d
     - sort_slice
     - clock tree and repair (record has the probes before it)
     - -14.9
     - -57.4
     - -94.7 ps, 10,364 hold buffers
     - 
     - 
     - +3.8% cell area in hold buffers
   * - slice-route-1
     - 519ea24
     - sort_slice
     - global route and repair; detailed route unfinished
     - -31.4
     - -92.8
     - -14.1 ps
     - 0
     - 100,034 after the first pass
     - 953,320 um of wire
   * - bench-3
     - 4c944ac
     - bvh_sort RTL
     - bench, mutants-2, coverage-2 (d991f82), four-state run
     - 
     - 
     - 
     - 
     - 
     - pass_cycles 640, 26 of 30 mutants, 100% lines
   * - top-place-3
     - 4c944ac
     - bvh_sort
     - placement after the RTL changes
     - -317.3
     - -5,231
     - not run
     - not run
     - not run
     - 100,028 cells, 88.7%, 22.8% SLVT
   * - top-cts-1
     - d991f82
     - bvh_sort
     - clock tree and setup repair, stopped before hold repair
     - -263.1
     - -39,818
     - -309.1 ps before repair
     - not run
     - not run
     - slices' clock pins at the root
   * - checks-1
     - 519ea24
     - both
     - own checks on placed, tree and global-route databases
     - 
     - 
     - 
     - 
     - 
     - scan chains flushed; slice utilization 50.4% fails
   * - size-1
     - 2a39609
     - both
     - ``signoff run ... --only logic,size`` on the synthesized netlists
     - 
     - 
     - 
     - 
     - 
     - size fails at both levels (66,055 of 66,000; 92,723 of 54,000); the logic checks need the final database and could not run
   * - slice-place-5
     - 726283c
     - sort_slice
     - spread, timing- and routability-driven placement; chains grouped by clock gate
     - +0.8
     - 0
     - not run
     - not run
     - not run
     - 73,142 cells, 46.6%, 10.7% SLVT
   * - slice-cts-2
     - 726283c
     - sort_slice
     - clock tree and repair (record has a trial that was dropped)
     - -20.8
     - -544.2
     - +9.9 ps, 5,390 hold buffers
     - 
     - 
     - 
   * - slice-route-2
     - 726283c
     - sort_slice
     - global route at 0.25 and repair; detailed route
     - -0.8
     - -0.8
     - +3.0 ps
     - 0
     - 0 after 8 passes
     - 943,922 um of wire
   * - mutants-3
     - 726283c
     - bvh_sort RTL
     - ``signoff run ... --only mutants``
     - 
     - 
     - 
     - 
     - 
     - PASS, 4 survivors of 30 and one control survivor
   * - top-place-4
     - dc97bed and changes
     - bvh_sort
     - five placements of the grant and port path fixes
     - -22.3
     - -113.5
     - not run
     - not run
     - not run
     - 101,007 cells, 27.5% SLVT
   * - top-place-5
     - 1823553
     - bvh_sort
     - placement on the committed flow
     - +6.4
     - 0
     - not run
     - not run
     - not run
     - 99,831 cells, 88.6%, 24.2% SLVT
   * - mutants-4
     - 1823553
     - bvh_sort RTL
     - ``signoff run ... --only mutants``
     - 
     - 
     - 
     - 
     - 
     - PASS, 27 of 30 (90.0%), control 95%; survivors 8, 22, 28 and control 90
   * - bench-4
     - 68d8700
     - bvh_sort RTL
     - bench with the new reset check, ``--only mutants`` twice
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass; mutants 27 of 30, control 95%, survivors unchanged
   * - top-place-6
     - 29b222e
     - bvh_sort
     - placement on the routed slice's views
     - +15.4
     - 0
     - not run
     - not run
     - not run
     - 99,816 cells, 88.6%, 24.3% SLVT
   * - top-cts-2
     - 29b222e
     - bvh_sort
     - clock tree, repair (``make bvh_sort-cts``)
     - -89.5
     - -775.1
     - +8.0 ps, 5,383 hold buffers
     - not run
     - not run
     - slices within 15 ps of their facing registers; top registers 561 to 924 ps at SS
   * - slice-signoff-1
     - 29b222e
     - sort_slice
     - ``signoff run signoff/sort_slice.toml`` in full, own checks
     - -27.1
     - 
     - -17.8 ps at FF, 735 endpoints
     - 
     - 0 (93 of 462 windows)
     - FAIL: slack, clocks, electrical; 105.3 mW, IR 0.59%; scan shift PASS
   * - slice-eco-1
     - 29b222e
     - sort_slice
     - ECO on the routed slice (``make sort_slice-eco``)
     - +5.0 (estimated)
     - 0
     - +8.0 ps, 674 hold buffers
     - 
     - stopped: DRT-1231
     - the repairs hold; the incremental route does not finish
   * - bench-5
     - 6aa95fc
     - bvh_sort RTL
     - bench with the pair_pile case, ``--only mutants`` before and after
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass; mutants 27 of 30, control 95%, survivors 8, 22, 28 and 90 unchanged
   * - slice-place-6
     - ec8bb17
     - sort_slice
     - synthesis to placement on the raised spine's outline, 340.848 x 126.900 um
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - 73,119 cells, 46.3%, 10.7% SLVT
   * - slice-cts-3
     - 005e778
     - sort_slice
     - clock tree with SRAM pins on own buffers, gates left in place
     - +1.5
     - 0
     - +9.4 ps, 5,571 hold buffers
     - not run
     - not run
     - all flops 400.5 to 498.0 ps at SS
   * - top-place-7
     - d9c7bef
     - bvh_sort
     - placement in the 90.72 um spine on the slice's early views
     - -47.5
     - -513.0
     - not run
     - not run
     - not run
     - 100,072 cells, 23.9% of the rows, 24.2% SLVT
   * - top-cts-3
     - d9c7bef
     - bvh_sort
     - clock tree (early-branch trial dropped)
     - -32.9
     - -441.2
     - +10.0 ps, 464 hold buffers
     - not run
     - not run
     - top registers near 780 ps at SS after 6 delay stages; slices within 4 ps
   * - top-place-8
     - fc416a8
     - bvh_sort
     - placement with the reorder buffer in the spine's north half
     - -50.0
     - -269.7
     - not run
     - not run
     - not run
     - 100,135 cells, 24.2% SLVT
   * - top-cts-4
     - fc416a8
     - bvh_sort
     - clock tree, repair
     - -35.1
     - -292.4
     - +9.7 ps, 363 hold buffers
     - not run
     - not run
     - L2 inputs miss; 6 delay stages ahead of the register tree
   * - slice-route-3
     - 005e778
     - sort_slice
     - global route, detailed route, final database, GDS and views
     - -90.0
     - -584.9
     - +7.2 ps at FF
     - 0 at global route
     - 0 after 8 passes (1 h 21 min)
     - port registers 431.5 to 481.3 ps at SS; extracted setup miss on ``release_slot[9]`` to ``out_entry``
   * - top-grt-1
     - 5c9fca2
     - bvh_sort
     - global route with FastRoute on the routed slice's views (stopped in repair)
     - 
     - 
     - 
     - 71,629 (pin nets on M3 and M5 over the slices)
     - not run
     - 
   * - top-grt-2
     - 85839c4
     - bvh_sort
     - global route with CUGR and blocked margins (stopped in repair)
     - -961.7
     - 
     - -62.9 ps
     - 2,288 (pin nets detour around the slices)
     - not run
     - top not routed
   * - slice-eco-2
     - 005e778
     - sort_slice
     - ECO on the routed slice (``make sort_slice-eco``)
     - +5.9 (estimated)
     - 0
     - +10.1 ps (estimated), 1 hold buffer
     - 
     - 2,370 after pass 1 of the second attempt; killed for memory
     - 32 new and 40 resized cells; DRT-1231 passed on the retry
   * - slice-signoff-2
     - 44301dd
     - sort_slice
     - ``signoff run signoff/sort_slice.toml --record`` in full, own checks
     - -90.0
     - 
     - +7.2 ps at FF
     - 
     - 0 (258 rules)
     - OPEN: size, slack, clocks, electrical; 105.3 mW, IR 0.53%; scan shift PASS
   * - top-grt-3
     - 44dd9a4
     - bvh_sort
     - global route with the slices blocked in full (stopped in repair, RSZ-0074)
     - -211.7
     - 
     - -48.2 ps
     - 2,523 (pins in the M7 straps' columns)
     - not run
     - FastRoute probe: 158,042
   * - top-place-9
     - 44dd9a4
     - bvh_sort
     - placement with the pins out of the straps' columns
     - -60.0
     - -409.7
     - 
     - 
     - 
     - 100,160 cells, SLVT 24.2%
   * - top-cts-5
     - 44dd9a4
     - bvh_sort
     - clock tree
     - -21.3
     - -102.4
     - +9.7 ps
     - 
     - 
     - 
   * - top-grt-4
     - b8b8370
     - bvh_sort
     - global route, repairs on its parasitics read back
     - -59.8 (repaired nets from placement)
     - -1,008.0
     - +20.0 ps, 3,779 hold buffers
     - 790
     - 
     - 
   * - top-route-1
     - b8b8370
     - bvh_sort
     - detailed route: pin access stopped (DRT-0073 on the slices' busy)
     - -120.5 (its global route)
     - -6,816.6
     - -2.4 ps
     - 837
     - not run
     - 
   * - top-grt-5
     - ba5443d
     - bvh_sort
     - global route on the routed slice's abstract, repairs
     - -0.8 (repaired nets from placement)
     - -0.8
     - +20.0 ps, 3,026 hold buffers
     - 820
     - 
     - 
   * - top-route-2
     - ba5443d (final at f1d70fc)
     - bvh_sort
     - detailed route (64 passes, 2 h), final database, GDS, views, own checks
     - -73.0 (extracted)
     - -1,577.7
     - -15.6 ps (L2 read data inputs)
     - 813 (its global route)
     - 351 after routing (331 M6 shorts at the pin columns)
     - scan shift PASS; clock groups and targets FAIL (port registers 765 ps, slice-facing spread)
   * - top-grt-6
     - 0300f7c
     - bvh_sort
     - global-route probes of pin spacing and length
     - 
     - 
     - 
     - 647 with pins 6 tracks apart and 2 um long
     - 
     - pin nets below M7 at the die edge: 96, 29, 7, 0
   * - top-signoff-1
     - f1d70fc
     - bvh_sort
     - ``signoff run signoff/bvh_sort.toml -j 10 --record`` in full; flat timing
     - -73.0 (sign-off); flat -90.0
     - 
     - -8.2 ps at FF (sign-off and flat)
     - 
     - 9 markers (M6 and M7 bends, V6 spacing) at the pin columns and the clk pin
     - FAIL: 17 pass; structure, crossings, macros, routing, ir (3.45%), drc, lvs, slack, clocks, electrical; open size, levels; 455.9 mW
   * - top-signoff-2
     - 65b9b88
     - bvh_sort
     - ``--only macros,structure,crossings`` on the final database rebuilt
     - 
     - 
     - 
     - 
     - 
     - macros, structure and crossings pass
   * - top-place-10
     - 0300f7c
     - bvh_sort
     - placement with the pins six tracks apart and 2 um long
     - -73.6
     - -725.8
     - 
     - 
     - 
     - 
   * - top-cts-6
     - 0300f7c
     - bvh_sort
     - clock tree
     - -34.2
     - -104.1
     - +9.8 ps
     - 
     - 
     - 
   * - top-grt-7
     - 0300f7c
     - bvh_sort
     - global route and repairs (not yet routed in detail)
     - -13.3 (repaired nets from placement); -165.4 before the repairs
     - -62.4
     - +20.0 ps, 5,312 hold buffers
     - 668; no pin net below M7 at the edge
     - 
     - 
   * - bench-6
     - e149adc
     - sort_slice RTL in the top's bench
     - slice survivors 14 and 105 probed on a scratch copy, ``--only bench``
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass; neither survivor changes the top's outputs, no test added
   * - slice-signoff-3
     - e149adc
     - sort_slice
     - ``make signoff``: the slice's final stage again, ``signoff run`` in full, own checks
     - -90.0
     - 
     - +7.2 ps at FF
     - 
     - 0
     - OPEN: size, slack, clocks, electrical; 24 pass; survivors 14 and 105
   * - top-grt-8
     - e149adc
     - bvh_sort
     - global route and repairs with a tie cell a load, far clock pins on their own buffers, ``test_mode`` buffered
     - -40.7 (repaired nets from placement); -197.0 before the repairs
     - -2,172.1
     - +20.0 ps, 3,218 hold buffers
     - 610
     - 
     - 91 tie cells, 2 clock buffers
   * - top-route-3
     - e149adc
     - bvh_sort
     - detailed route (64 passes, 1 h 28 min), final database, GDS, views
     - -66.0 (extracted); -85.6 at its global route
     - -4,100.9
     - -21.4 ps
     - 
     - 157 after routing (135 M6 shorts at the pin columns inside the slices' edges)
     - 
   * - top-signoff-3
     - e149adc
     - bvh_sort
     - ``make signoff``: ``signoff run`` in full, own checks, flat timing
     - -66.0 (sign-off)
     - 
     - -19.9 ps at SS, -12.7 ps at FF
     - 
     - 4 markers (3 M7 bends at the clk and rst_n stubs, 1 V6 spacing at a pin column)
     - OPEN: 21 pass; size, routing, ir (3.45%), drc, lvs, slack, clocks, electrical, levels; 456.1 mW
   * - top-ir-1
     - 67e404b
     - bvh_sort
     - grid probe (scripts/grid_probe.tcl) on the old and new grid
     - 
     - 
     - 
     - 
     - 
     - drop at the slices 3.45% on the old grid, 0.62% with a strap pair over each slice column
   * - top-place-11
     - 67e404b
     - bvh_sort
     - placement with the new grid and the pins out of its columns
     - -84.0
     - -678.8
     - 
     - 
     - 
     - 100,264 cells, SLVT 24.2%, 79.1%
   * - top-cts-7
     - 67e404b
     - bvh_sort
     - clock tree
     - -17.1
     - -71.5
     - +9.6 ps
     - 
     - 
     - 
   * - top-grt-9
     - 67e404b
     - bvh_sort
     - global route and repairs (not yet routed in detail)
     - -75.6 (repaired nets from placement); -222.2 before the repairs
     - -521.4
     - +20.0 ps, 3,399 hold buffers
     - 554
     - 
     - 
   * - top-route-4
     - de52eb8
     - bvh_sort
     - trial detailed route of the next layout with an M7 guide in each pin net's own column (stopped in pass 46)
     - 
     - 
     - 
     - 681 at its global route
     - 182 from pass 4 to pass 45 (162 M6 shorts, 14 V6 spacings, 6 M7 rect-only)
     - the guides were taken out again
   * - top-eco-1
     - e149adc
     - bvh_sort
     - ECO stage on the routed top (``make bvh_sort-eco``), stopped in its incremental global route
     - +5.2 (estimated); -66.0 before
     - 
     - +8.0 ps (estimated), 633 hold buffers
     - 
     - not routed
     - 659 new and 122 resized cells; 104 slew misses repaired with 25 buffers and 23 resized cells
   * - top-route-5
     - b91077e
     - bvh_sort
     - detailed route of the strap-pair layout with the pin-column guides and M7 obstructions (20 passes, 1 h 39 min,
       27.5 GB), final database
     - -94.5 (extracted); -118.9 at its global route
     - -3,902.1
     - -36.8 ps
     - 681 at its global route
     - 0 after routing (21 from pass 7 to pass 18), no antenna violation
     - 
   * - top-eco-2
     - 7b37bbc
     - bvh_sort
     - ECO stage on top-route-5 (``make bvh_sort-eco``): repairs, then a detailed route on the old guides and pin boxes,
       stopped in pass 4
     - +5.4 (estimated); -94.5 before
     - 
     - +8.0 ps (estimated), 1,817 hold buffers
     - 
     - 13,359 and 936 after passes 1 and 2; pass 3 stopped on DRT-1231 and the retry began again (14,342 after its
       pass 1), read at the time as a third pass (see top-eco-3)
     - 1,857 new and 129 resized cells; 10 clock pins on their own buffers; 111 slew misses repaired
   * - top-signoff-4
     - b91077e
     - bvh_sort
     - ``signoff run --only`` all but drc, rtl and mutants on top-route-5; own checks and flat timing
     - -94.5 (sign-off)
     - -3,902
     - -22.9 ps at SS, -34.0 ps at FF
     - 
     - not run (drc left out); routing and lvs clean
     - FAIL (routing, ir and lvs only on their stale pending rows, since removed; record against top-signoff-1's figures); open: size, slack, clocks, electrical, levels; drop 0.62% / 1.25%; 456.0 mW
   * - bench-7
     - 3368030
     - bvh_sort RTL
     - draw 28 searched in 4,142 pass-0 patterns on a scratch copy and in a model of one bank's credit loop,
       ``--only mutants`` and ``--only design,bench``
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass; mutants 27 of 30, control 95%; at most 1 credit overspent and 6 of 8 write-queue entries, no
       test added
   * - top-eco-3
     - 50de239
     - bvh_sort
     - ECO stage on top-route-5 with every wire taken off and the whole top routed again (20 passes, 1 h 29 min,
       26.1 GB), final database and GDS
     - -94.4 (extracted); +5.4 estimated by the repairs
     - -1,524.9
     - -5.5 ps
     - 
     - 0 after routing (21 from pass 7 to pass 18), no antenna violation
     - 1,857 new and 129 resized cells, 1,817 of them hold buffers; the worst path has four of them
   * - top-signoff-5
     - 50de239
     - bvh_sort
     - full ``signoff run --record`` on top-eco-3; own checks and flat timing
     - -94.4 (sign-off), 65 endpoints; flat -94.4
     - -1,497
     - -0.8 ps at SS, -5.5 ps at FF; flat -58.1 ps at SS
     - 
     - clean (drc, routing, lvs)
     - FAIL (drc and record only on their stale pending rows, since removed); open: size, slack, clocks, electrical,
       levels; 23 pass; 15 slew pins; port skew on 1 of 513; drop 0.62% / 1.24%; 456.1 mW
   * - top-signoff-6
     - fdf839b
     - bvh_sort
     - the full run of top-signoff-5 again, with the drc and record rows removed (``--record``, own ``--out``)
     - -94.4 (sign-off), 65 endpoints
     - -1,497
     - -0.8 ps at SS, -5.5 ps at FF
     - 
     - clean (drc, routing, lvs)
     - OPEN, 24 pass; open: size, slack, clocks, electrical, levels; figures as in top-signoff-5
   * - top-eco-4
     - 9ae313e
     - bvh_sort
     - extraction of top-eco-3's route, second ECO round against it (flow/eco_second.tcl), the whole top routed again
       (21 passes, 1 h 43 min, 30.6 GB), final database and GDS; two stamps written by hand (extract.hash and eco.hash)
     - -18.8 (extracted); +5.3 estimated by the repairs
     - -158.6
     - -11.2 ps
     - 
     - 0 after routing (28 shorts on M6 and M7 from pass 8 to pass 19), no antenna violation
     - 50 new, 21 resized and 11 removed cells: 1 clock buffer for 3 pins, 15 slew buffers, 20 hold buffers
   * - slice-eco-3
     - 9ae313e
     - sort_slice
     - the second round's repairs on a scratch copy against the extraction of slice-route-3, without legalisation or
       route
     - +5.4 estimated (-90.0 extracted before)
     - 0.0
     - +10.0 ps estimated
     - 
     - not routed
     - 31 clock pins on 6 leaves, 9 slew buffers, 19 buffers from repair_design, 17 resized, 3 hold buffers
   * - top-signoff-7
     - 9ae313e
     - bvh_sort
     - full ``signoff run --record`` on top-eco-4; own checks and flat timing
     - -18.8 (sign-off), 18 endpoints; flat -90.0 (the slice's path)
     - -159
     - -19.5 ps at SS, -12.7 ps at FF; flat -73.9 ps at SS
     - 
     - clean (drc, routing, lvs)
     - FAIL (electrical only on its pending row, since removed); open: size, slack, clocks, levels; 24 pass; no slew
       pin; port skew on 1 of 513; drop 0.62% / 1.24%; 456.1 mW
   * - top-signoff-8
     - 9ae313e
     - bvh_sort
     - ``signoff run --only electrical`` on top-eco-4 with the electrical row removed (own ``--out``)
     - 
     - 
     - 
     - 
     - 
     - electrical PASS, 13 of 13 (PARTIAL: the other checks not run)
   * - top-eco-5
     - 3bb710a
     - bvh_sort
     - extraction of top-eco-4's route, third ECO round against it (flow/eco_third.tcl, flow/eco_retime.tcl), route of
       the changed nets and their neighbours' (flow/eco_route_incremental.tcl) stopped in its second pass by a
       machine restart; no final database
     - +10.1 estimated (-18.8 extracted before)
     - 
     - +8.1 ps estimated
     - 
     - 2,218 after the route's first pass (28 min, 22.9 GB)
     - 3 BUFx2 on the early port register's clock (611.6 to 689.4 ps at SS, mean 700.9 ps); 87 nets changed
   * - slice-eco-4
     - 1afb2d8
     - sort_slice
     - extraction of slice-route-3's route, the incremental ECO round up to its timed database; not routed
     - +12.4 estimated (-90.0 extracted before)
     - 0.0
     - +9.7 ps estimated (FF)
     - 
     - not routed
     - 38 clock pins on 6 leaves (6 BUFx6f), 9 slew buffers, 19 buffers from repair_design, 5 setup buffers, 21
       resized, 3 hold buffers; 121 nets changed
   * - slice-route-4
     - 0ec3644
     - sort_slice
     - the slice rebuilt from an empty build folder through its detailed route (synthesis, placement, clock tree,
       global route, detailed route at the thread counts of the earlier runs)
     - -8.0 at global route, as slice-route-3
     - -18.4
     - +14.4 ps
     - 0
     - 0 after 8 passes (29,968, 5,329, 3,869, 99, 8, 4, 4, 0, as slice-route-3); 1 h 58 min, 35.3 GB
     - every figure of slice-place-6, slice-cts-3 and slice-route-3 repeated
   * - top-place-12
     - 0ec3644
     - bvh_sort
     - placement rebuilt from an empty build folder on the rebuilt slice's early views
     - -84.0
     - -678.8
     - 
     - 
     - 
     - 100,264 cells, SLVT 24.2%, 79.1%, as top-place-11
   * - top-cts-8
     - 0ec3644
     - bvh_sort
     - clock tree on top-place-12
     - -17.1
     - -71.5
     - +9.6 ps
     - 
     - 
     - as top-cts-7
   * - slice-eco-5
     - 0ec3644
     - sort_slice
     - the incremental ECO round on slice-route-4 (figures of slice-eco-4 repeated), its route (the first try stopped
       in pass 2 on DRT-1231 at the pin of slice-eco-2; the second routed to 0 in 7 passes, 1 h 12 min, 33.8 GB), and
       the final database on it
     - -6.4 (extracted; one output port, out_entry[65]); +12.4 estimated; -90.0 before
     - -6.4
     - +7.3 ps
     - 
     - 0 after 7 passes of the second try, no antenna violation
     - 996 nets unwired, 84,249 kept; not yet signed off
   * - slice-signoff-4
     - e054dcf
     - sort_slice
     - ``signoff run --only slack,clocks,electrical`` (own ``--out``) on slice-eco-5's final database
     - +3.2 (output, sign-off); +9.6 internal
     - 0
     - +7.3 ps at FF
     - 
     - 
     - slack and electrical pass (FAIL only on their stale pending rows, since removed); clocks open: port skew 50.2
       ps at SS on 26 of 699; clock pin slew 49.4 ps at TT
   * - slice-signoff-5
     - 067c342
     - sort_slice
     - full ``signoff run --record`` on slice-eco-5's final database
     - +3.2 (sign-off)
     - 0
     - +7.3 ps at FF
     - 
     - drc pass; routing and lvs FAIL on one open net, clk
     - FAIL, 22 pass; failed: routing, lvs, parasitics (clk open); open: size, clocks (port skew 50.2 ps at SS);
       105.3 mW, drop 0.53%
   * - slice-views-1
     - 0c9a9ea
     - sort_slice
     - the fast view of slice-eco-5's final database written with and without drivers on the data inputs
     - 
     - 
     - hold arcs 2.5 to 12.7 ps larger without (3.75 ps on average, 702 arcs)
     - 
     - 
     - the driver is counted into the view's arcs; views are written without it since commit 6402dcf
   * - slice-eco-6
     - 6581b6d
     - sort_slice
     - the clock root net routed again after the incremental round (5_5_clock, 5 passes, 44 min, 34.8 GB), final
       database and views
     - +0.8 (extracted)
     - 0
     - +7.3 ps
     - 
     - 0 after 5 passes, no antenna violation
     - 
   * - slice-signoff-6
     - 6581b6d
     - sort_slice
     - full ``signoff run --record`` on slice-eco-6's final database
     - +4.4 (sign-off)
     - 0
     - +7.3 ps at FF
     - 
     - drc, routing, lvs pass
     - FAIL, 25 pass: only the stale clocks row (port skew now 45.7 ps at SS); open: size
   * - slice-signoff-7
     - 6581b6d
     - sort_slice
     - full ``signoff run --record`` on slice-eco-6's final database, the clocks row removed; own checks
     - +4.4 (sign-off)
     - 0
     - +7.3 ps at FF
     - 
     - drc, routing, lvs pass
     - OPEN, 26 pass, size only (66,175 cells against 66,000); 105.3 mW, drop 0.53%; scan shift, clock groups and
       targets pass
   * - top-place-13
     - 6402dcf
     - bvh_sort
     - placement on the slice's early views written with no port driver
     - -85.6
     - -675.6
     - 
     - 
     - 
     - 100,321 cells, SLVT 24.1%, 79.1%
   * - top-cts-9
     - 6402dcf
     - bvh_sort
     - clock tree on top-place-13
     - -14.6
     - -206.6
     - +9.7 ps, 570 hold buffers
     - 
     - 
     - 
   * - top-grt-10
     - 6581b6d
     - bvh_sort
     - global route and repairs on the slice's final views of slice-eco-6
     - -97.4 (repaired nets from placement); -190.6 before the repairs
     - -1,701.1
     - +20.0 ps, 3,807 hold buffers
     - 650
     - 
     - 
   * - top-route-6
     - 6581b6d
     - bvh_sort
     - detailed route of top-grt-10 (38 passes, 1 h 8 min, 25.5 GB)
     - -139.7 (extracted); -125.5 at its global route
     - -5,154.3
     - -5.7 ps
     - 650 at its global route
     - 0 after routing, no antenna violation
     - 
   * - top-eco-6
     - 6581b6d
     - bvh_sort
     - first ECO round on top-route-6 and its route of the whole top (48 passes, 1 h 36 min, 28.9 GB); second round's
       repairs (its route not finished when recorded)
     - -164.3 (first round, extracted); +5.4 after its setup repair (none reported after its hold repair, which
       allowed setup misses); second round +1.8 estimated
     - -6,395.6
     - -17.9 ps (first round, extracted); second round +8.0 ps estimated
     - 
     - 6 shorts left by the first round's route (two nets at an obstruction), for the second round to route again
     - 1,262 hold buffers in the first round, 115 in the second
   * - top-eco-7
     - eddff06 to b361c87
     - bvh_sort
     - both ECO rounds on top-route-6 again, with the guide detour round the keep-out and no setup misses allowed in
       the first round's hold repair; both routes of the whole top (20 and 19 passes, 1 h 11 min and 1 h 12 min,
       31.3 and 30.1 GB); final stage, GDS and views
     - -23.1 (final stage); first round's route -58.7; second round -0.3 estimated
     - -100.6
     - -17.8 ps (final stage); first round's route -16.5 ps; second round +8.1 ps estimated
     - 
     - 0 violations after both routes, no antenna violation
     - 336 hold buffers in the first round, 117 in the second
   * - top-signoff-9
     - bb3e8ca
     - bvh_sort
     - full ``signoff run --record`` on top-eco-7; own checks and flat timing
     - -23.1 (sign-off), 17 endpoints; flat -56.9
     - -100.6
     - -40.7 ps at SS, -24.1 ps at TT, -20.0 ps at FF; flat -90.2 ps at SS
     - 
     - clean (drc, routing, lvs)
     - FAIL: clocks (stale row only, removed) and electrical (13 slew pins, row added); open: size, slack, levels;
       24 pass; port skew 44.3 ps; drop 1.08% / 0.66%; 456.1 mW
   * - top-signoff-10
     - 276dc0e
     - bvh_sort
     - ``signoff run --only electrical,clocks`` on top-eco-7 with the pending rows of top-signoff-9
     - 
     - 
     - 
     - 
     - 
     - PARTIAL: clocks pass (16 of 16); electrical open on its row
   * - bench-8
     - 27feaa5
     - bvh_sort RTL
     - three scenarios on the build-end status crossing, failing on the RTL at 1823553 and passing on the mended RTL;
       ``--only lock,design,bench,mutants``, ``make xsim``
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass (3 failed before the mend: 22 of 22, 5 of 5 and 8 of 8 builds); mutants 26 of 30, control 18 of
       20; pass_cycles 640
   * - top-place-14
     - 27feaa5
     - bvh_sort
     - synthesis and placement on the changed RTL, on the rebuilt slice's early views
     - -44.6
     - -262.6
     - 
     - 
     - 
     - 96,183 cells, SLVT 18.9%, 79.0%
   * - top-cts-10
     - 27feaa5
     - bvh_sort
     - clock tree on top-place-14
     - -27.1
     - -87.9
     - +9.9 ps, 708 hold buffers
     - 
     - 
     - 
   * - slice-route-5
     - 27feaa5
     - sort_slice
     - rebuilt from an empty build folder on a new machine through its incremental round, clock root route, final
       stage, GDS and views
     - +0.8
     - 0.0
     - +7.3 ps
     - 
     - 0
     - every figure as slice-route-4, slice-eco-5 and slice-eco-6
   * - bench-9
     - f981f86
     - bvh_sort RTL
     - the pass_pile case for draw 27; ``--only lock,design,bench,mutants``
     - 
     - 
     - 
     - 
     - 
     - 11 runs pass, 31.9 s of CPU; mutants 27 of 30, control 18 of 20; pass_pile PASS_CYCLES 1,175
   * - slice-signoff-8
     - 6581b6d
     - sort_slice
     - ``signoff run --only slack,clocks,electrical`` on slice-route-5's layout
     - +4.4
     - 
     - +7.3 ps at FF
     - 
     - 
     - PARTIAL: 3 pass; port skew 45.7 ps, clock slew 49.4 ps, as slice-signoff-7
   * - slice-signoff-9
     - 3477f71
     - sort_slice
     - full ``signoff run --record`` on slice-route-5's final database; own checks
     - +4.4 (sign-off)
     - 0
     - +7.3 ps at FF
     - 
     - drc, routing, lvs pass
     - OPEN, 26 pass, size only, every figure as slice-signoff-7; scan shift, clock groups and targets pass
   * - top-grt-11, top-route-7
     - 8dd496f
     - bvh_sort
     - global and detailed route of top-cts-10 (RTL at 27feaa5) on the routed slice's views; record top-route-7
     - -80.1 (extracted)
     - -1,722.4
     - -40.0 ps extracted; +20.0 ps, 3,943 hold buffers at global route
     - 707
     - 0
     - 19 passes, 1 h 23 min, 26.9 GB; 116 pins over the slew limit
   * - top-eco-8
     - 3477f71
     - bvh_sort
     - both ECO rounds on top-route-7, each routed over the whole top; final stage, GDS, views
     - -14.2 (flow)
     - -56.5
     - +6.7 ps
     - 
     - 0
     - first round 1,059 hold buffers, its route left 3 shorts; second round 251 new cells, route 0 violations after
       44 passes (1 h 15 min, 33.5 GB)
   * - top-signoff-11
     - 3477f71
     - bvh_sort
     - full ``signoff run --record`` on top-eco-8; own checks and flat timing
     - -12.3 (sign-off)
     - -42.3
     - +6.7 ps at FF
     - 
     - drc, routing, lvs pass
     - FAIL on the stale electrical row (0 slew pins); open size, slack (7 endpoints), levels; 25 pass; flat -55.2 ps
       / -4.9 ps
   * - top-eco-9
     - 815ca1a
     - bvh_sort
     - Vt swap of 7 buffers on top-eco-8's second-round route (flow/eco_vt_swap.tcl); final stage, GDS, views
     - +10.4 (swap session)
     - 0.0
     - +6.7 ps
     - 
     - 
     - every wire kept; the flow's final stage reads -14.2 ps on a scan input (SDC read before the extraction)
   * - top-signoff-12
     - 815ca1a
     - bvh_sort
     - full ``signoff run --record`` on top-eco-9; own checks and flat timing
     - +10.0 (sign-off)
     - 0
     - +6.7 ps at FF
     - 
     - drc, routing, lvs pass
     - FAIL only on the stale slack and electrical rows (removed); open size, levels; 25 pass
   * - top-signoff-13
     - f853b11
     - bvh_sort
     - ``signoff run --only slack,electrical`` on top-eco-9 with the rows removed
     - +10.0 (sign-off)
     - 
     - +6.7 ps at FF
     - 
     - 
     - PARTIAL: 2 pass (slack 42 items, electrical 13)
   * - bench-10
     - 69a1c8b
     - bvh_sort RTL
     - probe on a scratch copy: the bench's axi run with the busy tail at 1 and at 32 cycles
     - 
     - 
     - 
     - 
     - 
     - bounds_cycles_interleaved 512 and 559: the busy tail of commit 27feaa5 moved the figure
   * - top-signoff-14
     - 69a1c8b
     - bvh_sort
     - full ``signoff run`` on top-eco-9 with the current pending rows, figures compared with the record
     - +10.0 (sign-off)
     - 0
     - +6.7 ps at FF
     - 
     - drc, routing, lvs pass
     - OPEN, 28 pass, open size and levels only; record 20 of 20
   * - bench-11
     - 7d20df6
     - bvh_sort RTL
     - the drain's idle cycles in the emit checker; ``make bench`` on scratch copies with three bad inputs; ``--only lock,design,bench,mutants``
     - 
     - 
     - 
     - 
     - 
     - 0 of 11 runs fail as committed; the queue-level fault fails 3 of 11 (0 idle cycles against 27); mutants 27 of 30, control 18 of 20
