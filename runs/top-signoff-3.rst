top-signoff-3: make signoff on both levels, with the top routed again
=======================================================================

Command: ``make signoff FLOW_THREADS=9 SIGNOFF_THREADS=6`` in a clean worktree of commit e149adc (no local change),
with build/ a link to a new folder under /var/cache. The folder was seeded with the stage results of earlier builds,
which make takes or redoes by the content of their inputs: the slice from its routed build (slice-route-3), the top
from its build of commit 0300f7c through the clock tree (top-cts-6). Make then redid the slice's final database and
views (the final stage had changed since) and the top from its global route on. The slice's global-route stamp was
written by hand, because route.tcl changed only in parts that act at the top; every other stamp is make's own. The
flow's runs in it are called top-grt-8 (global route and repairs), top-route-3 (detailed route) and top-final-3, and
the two sign-off runs slice-signoff-3 and top-signoff-3.

Three earlier starts of the same command were stopped. In the first, with make -j2, the own checks read the top
before its final database existed; they now wait for it (commit 6af6421). In the second, the slice's run and the
make that built the top both hashed the slice's synthesis stamp, and the slice's run stopped on the other's temporary
file; the runs inside make signoff now look at no stamp (e149adc). In the third, the top's GDS stream stopped on a
copy of the routed slice's abstract that an earlier build had left in the top's folder (``Duplicate MACRO name:
sort_slice``). route.tcl keeps that copy in a folder of its own, so a clean build has none, and the
stale copy was deleted before this run.

Slice (slice-signoff-3)
-----------------------

The layout is that of slice-signoff-2, with the final stage run again. Verdict::

    SIGNOFF OPEN sort_slice (not signed off): 24 passed; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal slice-signoff-2's: setup -90.0 ps on 27 endpoints and output setup -22.2 ps on 3 ports, 22 pins
over the slew limit (370.2 ps), clock pin slew 62.8 ps on 8 registers, 66,175 cells, 105.3 mW, drop 0.53%, DRC
clean. The lock check passes. The mutant draw leaves survivors 14 and 105 (run bench-6). Clock groups, targets and
the scan shift pass (4 chains, 16,023 flops).

Top: global route (top-grt-8)
-----------------------------

The stage now gives each tie-cell load its own tie (76 low, 15 high), gives the two registers more than 60 um from
their leaf buffer one of their own (``store_level[1]`` 77 um, ``u_apb_regs.addr_lo[20]`` 104 um), and releases
``test_mode`` for buffering with ``scan_en``. CUGR: 610 units of overflow. Before the repairs -197.0 ps and hold
-54.6 ps; after them -40.7 ps (TNS -2,172.1 ps) and hold +20.0 ps on the mixed parasitics, with 3,218 hold
buffers (661 s).

Top: detailed route (top-route-3)
---------------------------------

64 passes in 5,291 s on 9 threads, 24.4 GB at the peak. The fresh global route of the stage read -85.6 ps and hold
-18.5 ps. 157 violations remain, against 351 in top-route-2::

    Viol/Layer          M6     V6     M7
    CutSpcTbl            0     16      0
    Rect Only            0      0      6
    Short              135      0      0

The M6 shorts and V6 cut spacings lie at the L2 and emitter pin columns within 3 um of the slices' outer edges
(42 shorts near y = 2 to 3.4 um in the south, 93 near y = 343.8 to 346.6 um in the north), against the slices'
obstructions and VSS. The pin nets no longer run
below M7 in the margin. Instead, some step across on M6 to another M7 column a few um into the slice, where only M7
is free: ``l2_rdata[22]`` leaves its pin at x = 85.072 um on M7, steps on M6 at
y = 3.344 um to x = 85.584 um, and runs up M7 there. The M7 rect-only markers are the ``clk`` and ``rst_n`` stubs at
the die's edge, as before.

Final database, extracted: setup -66.0 ps (TNS -4,100.9 ps), hold -21.4 ps (TNS -1,210.4 ps).

Top: sign-off (top-signoff-3)
-----------------------------

The run reads the routed slice's views and the slice's run slice-signoff-3 for its check of the levels (its last check, drc, ended at 6,249 s, at
``-j 6``). Verdict::

    SIGNOFF OPEN bvh_sort (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Structure, crossings and macros, which failed in top-signoff-1, pass. The tool's lines for the open checks::

    fail slew/func/SS: 67 pins over; worst _102461_/Y 0.5576 ns (at most 0.32), _103459_/Y 0.5347 ns (at most 0.32)
    fail setup/func/SS: -0.065957 ns (at least 0), u_lane_allocator.variant[28]$_SDFF_PP0_/QN to u_lane_allocator.variant[66]$_SDFF_PP0_/D; 176 of 26469 endpoints miss, by 4.101 ns in all
    fail hold/func/SS: -0.019932 ns (at least 0), emit_ready to u_emit_stage.emit_last$_SDFFE_PN0P_/D; 65 of 26465 endpoints miss, by 0.501 ns in all
    fail hold/func/FF: -0.012693 ns (at least 0), l2_rdata[16] to u_l2_reader.bnd_data[16]$_DFF_P_/D; 156 of 26465 endpoints miss, by 0.758 ns in all
    fail shorts: 43 shorts: VSS to l2_rdata[8] on V6 at 53.328 3.152 um, VSS to l2_rdata[120] on V6 at 72.080 3.344 um, ...
    fail port_skew/func/SS/clk: 0.050434 ns (at most 0.046875), u_scatter_crossbar.g_destination[2].g_lane[0].position[2]$_DFF_P_/CLK at 0.7094, mean 0.659; 1 of 513 port registers over
    fail slew/func/TT: 88.158 ps (at most 60), u_lane_allocator.variant[62]$_SDFF_PP0_/CLK; 1 of 12254 pins over
    fail drop/VDD: 3.45 % (at most 1.5), 24.2 mV at u_slice2 (172.584, 67.683)
    fail drop/VSS: 3.209 % (at most 1.5), 22.5 mV at u_slice2 (172.584, 65.367)
    fail rules/Short/M6: 141 in .../routing/violations.txt: VSS and emit_data[121] at 257.744 345.680 um, ...
    fail rules/Lef58CutSpacingTable/V6: 16; fail rules/Rect_Only/M7: 6 (clk at 348.997 0.184 um, ...)
    fail rule/M7.AUX.3: 3 of 'M7 may not bend' at (349.02, 0.20) in bvh_sort, (350.98, 0.20) in bvh_sort, (351.01, 0.20) in bvh_sort
    fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (108.85, 3.22) in bvh_sort
    fail sort_slice: build/signoff/sort_slice/report.json says OPEN

Before and after, against top-signoff-1:

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-1
     - top-signoff-3
   * - setup at SS
     - -73.0 ps, 82 endpoints
     - -66.0 ps, 176 endpoints
   * - hold
     - -8.2 ps at FF, 5 endpoints
     - -19.9 ps at SS (65), -12.7 ps at FF (156)
   * - pins over the slew limit at SS
     - 146, worst 1.377 ns (test_mode)
     - 67, worst 557.6 ps
   * - register clock pin slew at TT
     - 79.9 ps, 2 pins
     - 88.2 ps, 1 pin
   * - routing markers (M6 shorts)
     - 383
     - 141
   * - DRC markers
     - 9
     - 4
   * - static drop, VDD / VSS
     - 3.45% / 3.21%
     - 3.45% / 3.21%
   * - power
     - 455.9 mW
     - 456.1 mW

The test_mode net and the tie-low net are gone from the slew list, and store_level[1] from the clock pins. The hold
misses moved to the port inputs, where the port registers' clock at about 700 ps meets the budgets of the
specification (design review B3); the flow's hold repair at global route ended at +20.0 ps on its mixed parasitics,
so the rest came from the detailed route. The extra setup endpoints are in the lane allocator. The slew misses are
nets that the detailed route made longer than the global route had them; the ECO stage is where they would be
repaired.

Own checks
----------

Each part's exit status in build/signoff_status, as make signoff printed it::

    make signoff: slice-layout passed
    make signoff: run-signoff-sort_slice passed
    make signoff: clock-groups-sort_slice passed
    make signoff: targets-sort_slice passed
    make signoff: scan-shift-sort_slice passed
    make signoff: top-layout passed
    make signoff: run-signoff-bvh_sort passed
    make signoff: clock-groups-bvh_sort failed (1)
    make signoff: targets-bvh_sort failed (1)
    make signoff: scan-shift-bvh_sort passed
    make signoff: flat-timing failed (1)

Flat timing reads both sign-off runs' netlists and parasitics::

    result func SS setup_wns -90.0 setup_tns -6548.9 hold_wns -36.8 hold_tns -2077.6
    result shift SS setup_wns 243.8 setup_tns 0.0 hold_wns -26.9 hold_tns -1026.3
    result func FF setup_wns 217.0 setup_tns 0.0 hold_wns -16.2 hold_tns -1107.7
    result shift FF setup_wns 594.8 setup_tns 0.0 hold_wns -12.0 hold_tns -575.9

Setup is the slice's own -90.0 ps path. Hold misses at SS at ``emit_ready`` to ``u_emit_stage.emit_last`` and at FF at
``l2_rdata[16]``: the port budget starts at the clock's mean arrival, which here falls on a slice register at 598 ps,
and the capturing port register is clocked at 734 ps. Each session again reports 5,611 drivers without parasitics;
which nets they are was not read.

Clock groups at SS (FF passes): L2 port registers 665.4 to 716.6 ps and emitter port registers 662.9 to 734.7 ps
against 250 ps (B3). Targets: those two, and the slice-facing registers at 600.7 to 788.0 ps against 709.6 +- 46.9 ps;
utilization 79.5%, channels 11.98 um, spine 90.72 um, keep-out clean (6 patches near it, none inside), SLVT 23.1%.
The scan shift passes through 20 chains, 76,338 flops, 16 of them through the slices.

Next
----

- Pin columns: the pin's own M7 column is free of other wires up to the spine in this layout, so the cause of the
  step is not yet known. A trial with an M7 guide in each pin net's own column (commit de52eb8, run top-route-4 on
  the next layout) had 182 violations from pass 4 to pass 45, 162 of them M6 shorts, and the guides were taken out
  again (8fc0b27).
- Static drop: a strap pair over each slice column (commit 67e404b, grid probe top-ir-1: 0.62% at the slices).
- Hold at the L2 and emitter inputs, setup in the lane allocator and the slew misses: the ECO stage on the routed
  top. Its first run (top-eco-1, ``make bvh_sort-eco`` on this layout) read -66.0 ps and hold -21.1 ps on the
  extracted parasitics, and its repairs reached an estimated +5.2 ps of setup and +8.0 ps of hold with 633 hold
  buffers, 25 slew buffers and 103 resized cells (659 new and 122 resized cells in all, 3,933 nets unwired). Its
  incremental global route, which is FastRoute's at this stage, had not ended after 15 minutes with no output and was
  stopped. At the top the global route is CUGR's, whose incremental mode stops on GRT-0703 (route.tcl), so the ECO
  stage needs another way to route its changed nets there.
