top-eco-3: the top's ECO routed, and sign-off on it (top-signoff-5)
====================================================================

Commands, in a worktree of commit 50de239 with build/ a link to the folder of top-route-5 and top-eco-2 (the slice is
the layout of slice-signoff-2 and slice-signoff-3, and its run slice-signoff-3 is copied into the folder):
``make bvh_sort-eco FLOW_THREADS=12``, ``make bvh_sort-final bvh_sort-gds views FLOW_THREADS=12``, then
``signoff run signoff/bvh_sort.toml -j 10 --record`` beside ``make clock-groups-bvh_sort targets-bvh_sort
scan-shift-bvh_sort``, and ``make flat-timing`` after the run. Every stamp of the top from the ECO on is make's own.
The runs are top-eco-3 (the ECO stage and the final stage) and top-signoff-5 (sign-off and own checks).

Why top-eco-2 stopped
---------------------

The log of top-eco-2 was read again. Its route had 13,359 violations after pass 1 and 936 after pass 2, fewer than a
full route at the same passes. Pass 3 then stopped on::

    [ERROR DRT-1231] Pin u_lane_allocator.g_queue\[5\].slots\[53\]$_DFFE_PP_/SI does not have access point

and the stage's retry took the wires off 62 nets around that flop and started the route again. What top-signoff-4
recorded as a third pass of 14,342 violations was the first pass of that second route, so the route was not
diverging. The router raises DRT-1231 when none of a pin's access points lies in the routing window that holds the
pin. The SI net had not been touched by the ECO and kept its wire, which ends where the old route's pin access put
it, and the pin access computed on the repaired placement need not give that point again.

flow/eco_route.tcl now takes the wires off every signal net and routes the whole top again. Nets whose old guides
still join their pins keep them (106,855), the 3,009 new or changed nets get a box over their pins as before, and the
pin-column guides and obstructions are applied again.

ECO and route (top-eco-3)
-------------------------

eco.tcl gave the same repairs as in top-eco-2 (322 s on 12 threads, 5.1 GB): 10 clock pins on their own buffers, 111
slew misses mended, setup to an estimated +5.4 ps, hold from -53.3 ps to an estimated +8.0 ps with 1,817 hold
buffers, 1,857 new and 129 resized cells. The route: 20 passes in 5,542 s (1 h 29 min), 26.1 GB at the peak::

    violations by pass: 25,881  2,663  1,982  94  29  29  21 (passes 7 to 13)  35  21 (passes 15 to 18)  2  0

The antenna check finds nothing. This is the same course as top-route-5 (25,194, 2,728, 1,935, 92, then 21 until
pass 18), in 7 minutes less.

Final stage (FLOW_FINAL_SOURCE=5_2_eco), extracted::

    setup WNS -94.4 ps, TNS -1524.9 ps; hold WNS -5.5 ps, TNS -8.6 ps (func, extracted, worst of SS and FF)

The worst setup path now runs from ``u_emit_stage.read_index[0]`` to ``u_emit_stage.g_port_lane[1].lane_data[41]``.
Before the ECO it had +31.6 ps at SS and +12.3 ps of hold at FF (a probe on the routed database, below). Two of the
ECO's changes moved it:

- eco.tcl gave the clock gate ``u_emit_stage.g_buffer[0].u_beat_gate.u_icg`` a buffer of its own from
  ``delaynet_16_clk``. That took the gate off ``clkbuf_leaf_4_clk``, whose delay fell from 137.5 to 94.7 ps at SS, and
  the lane's clock gate behind that leaf now clocks ``lane_data[41]`` at 685.3 ps instead of 727.9 ps;
- the hold repair put four buffers (``hold19564`` to ``hold19567``, 139.0 ps at SS) on lane logic that ``lane_data[41]``
  shares with ``lane_data[1]``, which missed hold at FF by 53.3 ps.

The ECO's own estimate after its repairs was +5.4 ps of setup. The new nets and buffers have no parasitics in that
session (EST-0027), so it does not see its own clock change. A probe of eco.tcl on a scratch copy of the build folder
gave the same figures without ``-allow_setup_violations`` (+5.7 ps of setup and +8.0 ps of hold, estimated, with
1,823 hold buffers), so that flag is not the cause. The probe also counted 15 far clock pins at 30 um, against 10 at
35 um. Of the 65 endpoints that miss at
sign-off, 53 are in the emitter (46 of them lane registers). The lane allocator's paths, -94.5 ps in top-route-5, now
miss by 11.2 ps at most, on 8 endpoints.

The extraction stage's SPEF, which the ECO reads, holds 292 nodes that the ECO's timing cannot place
(STA-1652, ``register_tree_delay_4:16`` and the like): seven nets of the register tree's delay chain share their
names with instances, and only the final stage renames them apart. Those nodes lie on the clock path that launch
and capture share, and their effect on the ECO's figures was not measured.

Sign-off (top-signoff-5)
------------------------

4,245 s on 10 cores, 20.8 GB at the peak. Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 23 passed; failed: drc, record; open: size, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

drc and record fail only on their pending rows, which now hold nothing that fails, so both rows are removed::

    FAIL  drc          3 of 4 items passed, 4227 s
            fail pending/*: nothing fails under the pending row bvh_sort:drc: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bvh_sort:record: remove the row

The deck ran 258 rules on 490 of the die's 2,450 windows and found no marker outside the 17 rules that stock blocks
break too. The GDS holds every wire, via and cell of the database. The run wrote its figures to runs/signoff.csv
(``--record``). The static drop is 0.62% on VDD and 1.24% on VSS, worst at (475.4, 154.4) um beside the keep-out.
Power is 456.1 mW at TT. The open items::

    fail setup/func/SS: -0.094396 ns (at least 0), u_emit_stage.read_index[0]$_SDFFE_PP0P_/QN to u_emit_stage.g_port_lane[1].lane_data[41]$_SDFF_PN0_/D; 65 of 26469 endpoints miss, by 1.497 ns in all
    fail hold/func/SS: -0.000795 ns (at least 0), l2_rdata[75] to u_l2_reader.bnd_data[75]$_DFF_P_/D; 1 of 26465 endpoints miss, by 0.000795 ns in all
    fail hold/func/FF: -0.005481 ns (at least 0), u_slice2/store_level[1] to store_level[13]$_SDFF_PN0_/D; 4 of 26465 endpoints miss, by 0.01013 ns in all
    fail slew/func/SS: 15 pins over; worst place13547/A 0.4206 ns (at most 0.32), g_boundary[0].hist_data_q[24]$_DFF_P_/D 0.4072 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.088766 ns (at most 0.046875), u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]$_DFF_P_/CLK at 0.6147, mean 0.7034; 1 of 513 port registers over
    fail slew/func/TT: 85.95 ps (at most 60), u_l2_reader.u_reorder.beat_reg[0][152]$_DFFE_PP_/CLK; 3 of 12254 pins over
    fail cells: 93522 cells (at most 54000), buffers and ties aside; 36000 planned

The shift mode gives the same figures. The clock pin at 85.95 ps lies 34.9 um from its leaf buffer
(``clkbuf_leaf_79_clk_regs``), just inside the 35 um beyond which eco.tcl gives a clock pin a buffer of its own.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-4 (top-route-5)
     - top-signoff-5 (top-eco-3)
   * - setup at SS
     - -94.5 ps, 132 endpoints, TNS -3.902 ns
     - -94.4 ps, 65 endpoints, TNS -1.497 ns
   * - hold at SS / FF
     - -22.9 ps on 109 / -34.0 ps on 227
     - -0.8 ps on 1 / -5.5 ps on 4
   * - pins over the slew limit, SS / TT / FF
     - 60 / 7 / 1, worst 503.5 ps
     - 15 / 2 / 1, worst 420.6 ps
   * - port registers off their mean (SS)
     - 99, 98.0 ps
     - 1, 88.8 ps
   * - register clock pins over 60 ps at TT
     - 3, 86.9 ps
     - 3, 86.0 ps
   * - drc, rtl, mutants
     - not run
     - pass (drc clean)
   * - static drop, VDD / VSS
     - 0.62% / 1.25%
     - 0.62% / 1.24%

The same run on commit fdf839b, with the two rows removed (top-signoff-6, ``signoff run signoff/bvh_sort.toml -j 12
--record --out build/signoff6/bvh_sort``, 4,136 s, 20.9 GB), gives the same figures and::

    SIGNOFF OPEN bvh_sort (not signed off): 24 passed; open: size, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its record check reads N/A because the run wrote its 18 figures to runs/signoff.csv, which left the file unchanged.

Own checks (top-signoff-5)
--------------------------

Flat timing, on the run's netlist and parasitics with the slice's run slice-signoff-3::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS          -94.4      -3366.6      -58.1      -2346.6
    shift  SS          331.0          0.0      -44.2      -1288.9
    func   FF          211.5          0.0      -24.7      -1006.9
    shift  FF          620.8          0.0      -18.5       -541.3

The hold misses are at the L2 read-data inputs as before (``l2_rdata[75]`` to ``u_l2_reader.bnd_data[75]``): the
input's budget starts at a crossbar register clocked at 601.3 ps, and the capturing port register is clocked at
758.8 ps (design review B3). Against top-signoff-4 the hold miss at SS went from -91.8 ps to -58.1 ps. The sessions
report 5,612 drivers without parasitics. Counted by name, 5,221 are the clock trees' dummy loads (``clkload*``, whose
outputs drive nothing), 128 are SRAM read-data outputs, 261 are other cell outputs (256 of them in the slices), and 2
are APB address inputs. Whether the 261 drive any load was not read.

Clock groups at SS (FF passes): L2 port registers 718.6 to 799.3 ps and emitter port registers 752.6 to 787.3 ps,
against 250 ps. Targets fail on those two and on the slice-facing registers, 648.1 to 840.0 ps against 704.1 ±
46.9 ps. Utilization is 79.5%, channels 11.98 um, spine 90.72 um, keep-out clean (9 nets with patches within 0.2 um,
none inside), SLVT 22.9% of 108,665 cells. The scan shift passes through 20 chains, 76,338 flops.

Next
----

- The ECO must time its own changes. It should repair against parasitics estimated for the nets it adds (global
  route, or placement estimates) and check the clock after the far-pin buffers, before the hold repair.
- Far clock pins: choose them by slew, or at 30 um (15 pins in the probe).
- Rename nets apart from instances before the extraction that the ECO reads.
- The slew misses came back in the route: a second ECO round on 5_2_eco, with its own extraction, would take them up.
- Design review B3's RTL change puts the port registers on the early side of the tree.
