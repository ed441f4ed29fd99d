top-signoff-4: the top on the strap-pair grid, routed clean, through its ECO and sign-off
=========================================================================================

Commands, in a worktree of the commits named below, with build/ a link to the folder under /var/cache that holds
the strap-pair layout of commit 67e404b through its global route (top-grt-9): the stage scripts by
``flow/run_stage.sh`` (detailed route, the final stage on the routed database), then ``make bvh_sort-eco``,
``make bvh_sort-final bvh_sort-gds views``, ``make run-signoff-bvh_sort`` and the top's own checks, all with
``FLOW_THREADS=10``. The slice is the layout of slice-signoff-2 and slice-signoff-3 (the same files, compared byte
for byte), and the top's check of its levels reads the slice's run slice-signoff-3, copied into the folder. Stamps
written by hand: the slice's detailed-route and final-stage stamps after the edits to detail_route.tcl and finish.tcl
(both act only at the top, or take their source from the make file) and its GDS stamp after the edit to
mk/backend.mk, each with the date of the result it stands for, and the top's detailed-route stamp, whose run was
started by hand with the committed scripts. Every other stamp is make's own. The runs are top-route-5 (detailed
route), top-eco-2 (ECO), and top-signoff-4 (sign-off and own checks).

Pin columns (commit b91077e)
----------------------------

The cause of the M6 steps of top-route-3 and top-route-4: the track assignment puts a pin net's long M7 run on any
free track of its global-route cell (0.57 um, nine M7 tracks), not on its pin's track, and the detailed router then
joins the pin to that track where it can, which over a slice is on M6 through the slice's blocked edge and its VSS
supply pin. No other wire used the pin's own track. The guides of top-route-4 named the right cell but left the
track to the assignment.

flow/pin_columns.tcl now, in the detailed-route stage after CUGR:

- replaces each L2 and emitter pin net's guides beyond the first global-route gridline past the slice's edge with an
  M7 guide in the pin's own column, joined by an M6 guide along the spine's last whole row to the column where the
  global route crossed that gridline; the guides on the spine's side stay as routed. Each net's new guides are
  checked to join all its pins (``guides_joined``), else the old ones stay. The check was seen to fail on bad
  input: with one of emit_ready's 21 guides taken out it failed for 12 of the 21, and with a pin moved away from
  every guide it failed (probe on the top-grt-9 database);
- blocks M7 over each slice that has pins on its edge, except each pin's track (0.096 um each side, the wire's
  half-width and the kit's 0.072 um spacing to a wide shape, rounded up) and the straps, from the die's edge to the
  slice's inner edge, while the detailed router runs; the routed database keeps no obstruction;
- redraws clk and rst_n 0.032 by 2.0 um on the nearest M7 track (349.008 and 350.992 um).

Probes on the top-grt-9 database, each one CUGR route of about 50 s: with the obstructions in place before CUGR and
openings of 0.080 um every pin track read as blocked (the wide-shape spacing), and 582 of the 583 pin nets had no
M7 guide across the slice in their pin's column (those printed ran sideways on M4 in the die's edge margin); with
0.096 um, 139 to 146 still had none, and overflow rose from 662 to 8,946, because CUGR counts the pin as an obstacle
on its own track. So the obstructions come after the global route. Without them,
on the stage's own route, 42 of the 583 pin nets had no M7 guide across the slice in their pin's column; the rewrite
gives all 583 one.

Top: detailed route (top-route-5)
---------------------------------

A first start stopped at the router's guide check (DRT-0218, ``emit_ready``) with a first version of the rewrite,
which cut the guides at the spine's last whole row and so dropped a turn that the global route had made in the row
across the slice's edge; the committed version cuts at the first gridline past the edge and checks each net. The run:
20 passes in 5,950 s on 10 threads, 27.5 GB at the peak. The stage's own global route, with the constraints read:
681 units of overflow; setup -118.9 ps, hold -23.4 ps on its parasitics. Violations by pass: 25,194 after the first, 2,728 after the second
(21 M6 and 3 M7 shorts among them, against 163 M6 shorts at the same pass of top-route-3), 1,935 after the third, 92
after the fourth, 21 (18 M6 and 3 M7 shorts) after most passes from the seventh to the eighteenth, 1 after the
nineteenth and none after the twentieth. The antenna check finds nothing.

Final stage on the routed database (FLOW_FINAL_SOURCE=5_route, run by hand before the ECO), extracted: setup -94.5 ps
(TNS -3,902.1 ps, ``u_lane_allocator.head[202]`` to ``u_lane_allocator.credit[144]``), hold -36.8 ps (TNS
-3,440.7 ps, ``l2_rdata[24]`` to ``u_l2_reader.bnd_data[24]``), 60 pins over the slew limit at SS (worst 503.5 ps).
Setup and hold are 28.5 ps and 15.4 ps worse than top-route-3's layout: the placement of the strap-pair layout
(top-place-11) read -84.0 ps against -60.0 ps.

Top: ECO (top-eco-2, commit 7b37bbc)
------------------------------------

``make bvh_sort-eco``: the extraction stage, then eco.tcl (344 s, 5.1 GB) and flow/eco_route.tcl. On the extracted
parasitics before the repairs: setup -94.5 ps (TNS -3,902.1 ps), hold -36.4 ps (TNS -3,327.0 ps). The stage gave 10
clock pins more than 35 um from their leaf buffer a buffer of their own (among them ``u_prefix_scan.base[5]`` at
56.3 um and the clock gate ``u_emit_stage.g_buffer[0].u_beat_gate.u_icg``); repair_design mended 111 slew misses with
30 buffers and 29 resized cells; repair_timing reached an estimated +5.4 ps of setup (108 cells resized, 80 of them
to a faster Vt) and, with the scan enable released, +8.0 ps of hold from -53.3 ps with 1,817 hold buffers. 1,857 cells
are new and 129 resized; 8,863 nets lost their wires (6,867 of them for being beside a new or resized cell), and none
was in a remaining violation, since top-route-5 left none.

Its first route trials, in a session of its own after the repairs, on the top-route-3 database: a new CUGR global route
stopped on ``_001414_`` (GRT-0076: no route for a net from ``u_lane_allocator.variant[39]`` to a new hold buffer beside
it, whose access point the last detailed route had not stored); with every stored access point cleared, on
``emit_data[0]``, whose port still had its point; with those cleared too, the route ended (707 units of overflow) and
the guides of ``emit_data[65]`` failed the router's check (DRT-0218) under the first version of the pin-column guides.
On the top-route-5 database CUGR stopped on ``u_l2_reader.u_reorder.g_macro[0].u_sram.rdata[132]`` (GRT-0076), beside a
new hold buffer at the macro's pin. So the stage routes without a new global route: of the 10,720 nets without wires,
7,711 keep the detailed route's guides, which still join their pins, and 3,009 new or changed nets get a guide on
every layer over their pins' box, widened by a global-route cell (184 of the boxes longer than 40 um in half-perimeter).

The detailed route of the ECO (10 threads, 22.8 GB at the peak) was stopped after 1 h 45 min. It had 13,359
violations after the first pass and 936 after the second (mostly M1 to M3 spacing and M2 end-of-line keep-outs). The
14,342 read at the time as a third pass undoing the second were in fact the first pass of a new route: the third pass
had stopped on DRT-1231 at ``u_lane_allocator.g_queue[5].slots[53]``'s SI pin, whose net the ECO had not touched, and
the stage's retry took the wires off 62 nets around it and started the route again from its first pass. The cause and
the stage's change are in the record of run top-eco-3. So the final database and GDS that sign-off read here are the detailed
route's (top-route-5), which misses setup and hold as above.

A full sign-off run of that layout, started beside the ECO's detailed route, was stopped after 12 minutes by the
project's memory guard (the machine had no free memory left); the checks it had finished passed (lock, design,
placement, structure, grid, bench, coverage, equiv) and size was open as before.

Top: sign-off checks on top-route-5 (top-signoff-4)
----------------------------------------------------

``signoff run signoff/bvh_sort.toml --only
lock,design,bench,coverage,gatesim,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,record
-j 13`` in a worktree of commit b91077e, on a copy of the build folder that holds the top-route-5 final database
and its GDS, streamed by the GDS recipe's commands, and the slice's run slice-signoff-3. drc, rtl and mutants were
left out for time (drc ended 6,249 s into top-signoff-3, the run's last check); the RTL is frozen, and mutants and rtl last passed in
top-signoff-3. The run took 2,088 s. Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 18 passed; failed: routing, ir, lvs, record; open: size, slack, clocks, electrical, levels; not applicable: antenna; not run: mutants, rtl, frozen, drc, rebuilt, faults

routing, ir and lvs fail only on their pending rows, which now hold nothing that fails, so the rows are removed::

    FAIL  routing      6 of 7 items passed, 2088 s
            fail pending/*: nothing fails under the pending row bvh_sort:routing: remove the row
    FAIL  ir           2 of 3 items passed, 1659 s
            fail pending/*: nothing fails under the pending row bvh_sort:ir: remove the row
    FAIL  lvs          7 of 8 items passed, 1369 s
            fail pending/*: nothing fails under the pending row bvh_sort:lvs: remove the row

The static drop is 4.33 mV (0.62%) on VDD, worst at the slices' centre columns, and 8.73 mV (1.25%) on VSS, worst at
(475.4, 154.4) um beside the keep-out's south-east corner. Power 456.0 mW. The record check fails on setup and hold
against the top-signoff-1 figures in runs/signoff.csv; a pending row says so until a full run writes the record
again. The other misses::

    fail setup/func/SS: -0.094528 ns (at least 0), u_lane_allocator.head[202]$_DFF_P_/QN to u_lane_allocator.credit[144]$_SDFF_PP1_/D; 132 of 26469 endpoints miss, by 3.902 ns in all
    fail hold/func/SS: -0.022885 ns (at least 0), l2_rdata[24] to u_l2_reader.bnd_data[24]$_DFF_P_/D; 109 of 26465 endpoints miss, by 1.252 ns in all
    fail hold/func/FF: -0.033958 ns (at least 0), l2_rdata[24] to u_l2_reader.bnd_data[24]$_DFF_P_/D; 227 of 26465 endpoints miss, by 3.023 ns in all
    fail slew/func/SS: 60 pins over; worst _102480_/Y 0.5035 ns (at most 0.32), _103142_/Y 0.5008 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.09803 ns (at most 0.046875), u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]$_DFF_P_/CLK at 0.6172, mean 0.7152; 99 of 513 port registers over
    fail slew/func/TT: 86.942 ps (at most 60), u_l2_reader.u_reorder.beat_reg[0][152]$_DFFE_PP_/CLK; 3 of 12254 pins over
    fail cells: 93522 cells (at most 54000), buffers and ties aside; 36000 planned

Against top-signoff-3, on the old grid and pins:

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-3
     - top-signoff-4
   * - routing markers
     - 141 M6 shorts, 16 V6, 6 M7 rect-only; 43 shorts to VSS
     - none
   * - lvs
     - VSS shorted to pin nets
     - clean
   * - static drop, VDD / VSS
     - 3.45% / 3.21%
     - 0.62% / 1.25%
   * - setup at SS
     - -66.0 ps, 176 endpoints
     - -94.5 ps, 132 endpoints
   * - hold
     - -19.9 ps at SS, -12.7 ps at FF
     - -22.9 ps at SS, -34.0 ps at FF
   * - pins over the slew limit at SS
     - 67, worst 557.6 ps
     - 60, worst 503.5 ps
   * - port registers off their mean (SS)
     - 1, 50.4 ps
     - 99, 98.0 ps
   * - register clock pins over 60 ps at TT
     - 1, 88.2 ps
     - 3, 86.9 ps
   * - power
     - 456.1 mW
     - 456.0 mW

The layout is another placement and clock tree (top-place-11, top-cts-7), so its timing differs apart from the
grid and the pins: the port registers' clock arrivals at SS now spread from 617.2 ps (the crossbar register above,
against its group's mean of 715.2 ps) to 836.6 ps (an emitter port register).

Own checks (top-signoff-4)
--------------------------

``make clock-groups-bvh_sort targets-bvh_sort scan-shift-bvh_sort flat-timing`` in the same worktree. The top's
targets read the slice's clock groups report of its make signoff run (copied with the slice's run; the slice is
unchanged); the first try, before the copy, failed on the missing report.

Flat timing reads the run's netlist and parasitics::

    func   SS          -94.5      -5941.1      -91.8     -14684.2
    shift  SS          329.1          0.0      -80.3     -11865.7
    func   FF          192.8          0.0      -65.9      -9238.6
    shift  FF          619.8          0.0      -60.2      -7708.9

(setup WNS and TNS, hold WNS and TNS, ps). Setup is the top's own lane allocator path. The hold misses are at the
L2 read-data inputs: the input budget starts at the clock's mean arrival, at a slice register at 601 ps, and the
capturing port register is clocked near 800 ps (design review B3). The sessions again report 5,612 drivers without
parasitics; which nets they are was not read.

Clock groups at SS (FF passes): L2 port registers up to 801.6 ps and emitter port registers up to 836.6 ps against
250 ps. Targets: those two, and the slice-facing registers at 650.4 to 842.8 ps against 702.8 +- 46.9 ps;
utilization 79.5%, channels 11.98 um, spine 90.72 um, keep-out clean (8 nets with patches within 0.2 um of it, none
inside), SLVT 23.3% of 106,808 cells. The scan shift passes through 20 chains, 76,338 flops.

Next
----

- The ECO's detailed route: find why its third pass undid the second (the boxes over the changed nets' pins, or the
  kept wires), then route the repairs; they cover setup, hold at the L2 inputs, the slew misses and the far clock
  pins.
- A full sign-off run of the routed top, with drc, rtl and mutants, and ``--record`` once the layout is final.
- Port skew: the port registers' clock spread grew with the new clock tree (top-cts-7); B3's RTL change would take
  them off the register tree.
