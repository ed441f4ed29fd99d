top-eco-4: the top's second ECO round, and sign-off on it (top-signoff-7)
==========================================================================

Commands, in a worktree of commit 9ae313e with build/ a link to the folder of top-eco-3 (the slice is the layout of
slice-signoff-2 and slice-signoff-3, whose run slice-signoff-3 is copied into the folder):
``make bvh_sort-eco-second FLOW_THREADS=12``, ``make bvh_sort-final bvh_sort-gds views FLOW_THREADS=12``, then
``signoff run signoff/bvh_sort.toml -j 12 --record`` beside ``make clock-groups-bvh_sort targets-bvh_sort
scan-shift-bvh_sort``, and ``make flat-timing`` after the run. The runs are top-eco-4 (the extraction of top-eco-3's
route, the second round, its route and the final stage) and top-signoff-7 (sign-off and own checks).

Two stamps of the folder were written by hand. The extraction stage and the ECO route stage now take their stage
names from the environment (FLOW_EXTRACT_SOURCE, FLOW_ECO_STAGE), with the old names as defaults, so the stamps of
the top's extraction and first ECO round (extract.hash and eco.hash) hash new file contents. Both stamps were
rewritten for the new contents and given their old dates, so that top-eco-3's extraction and first round were not
run again. Every stamp from the first round's extraction on is make's own.

Why a second round
------------------

The first round (flow/eco.tcl, run top-eco-3) reads the extraction of the routed database, and the nets that it
changes have no parasitics in that session (EST-0027). It estimated +5.4 ps and its route read -94.4 ps, mostly
from its own clock change (see top-eco-3). A probe on top-eco-3's final database showed what a round with the
extraction of that route would do. ``estimate_parasitics -placement`` followed by ``read_spef`` for each corner gives
every net the extraction that the SPEF holds. The figures before any repair were the extracted ones (-94.4 ps setup,
-5.5 ps hold); the placement estimate alone read -133.2 ps and +6.8 ps. The repairs then estimate again only the nets
that they change. On that database, repair_design, the setup repair and the hold repair estimated +5.3 ps of setup
and +8.0 ps of hold: 11 buffers removed, 36 cells resized and 22 hold buffers.

flow/eco_second.tcl is that round, as a stage after the extraction of the first round's route (5_2_eco.spef); the
top's final stage now reads its database (5_3_eco). The round:

- register clock pins over 60 ps of slew at SS get one buffer for each leaf's group, at the group's centre, through
  insert_buffer (clock gates are left alone);
- every net with a pin over the slew limit in the extraction gets a strong buffer (BUFx6f) beside its driver for all
  its loads, kept from the setup repair by dont_touch until the repairs end (repair_design judges a net by its
  placement estimate, and passed these);
- repair_design, the setup repair (margin 5 ps), and the hold repair (margin 8 ps) at both corners with the scan
  enable free, without ``-allow_setup_violations``;
- legalisation of the new and resized cells with the old cells locked, then the whole top routed again by
  flow/eco_route.tcl.

Two first tries stopped at once. Buffers placed and connected in the database outside the resizer left the estimator
with nets to update, and the next resizer command stopped (``[ERROR EST-0104] inconsistent parasitics state``), so
the clock and slew buffers go in through insert_buffer. odb names escape brackets (``slice_hist_data\[68\]``), so
the nets are taken from the slew report as objects.

Second round (top-eco-4)
------------------------

Extraction of top-eco-3's route, 77 s. The round, 382 s on 12 threads, 3.8 GB::

    first round routed, extracted: setup WNS -94.4 ps, TNS -1522.7 ps; hold WNS -3.6 ps, TNS -4.8 ps (func, worst of SS and FF)
    after repair_design: setup WNS -94.4 ps, TNS -1522.1 ps; hold WNS -3.6 ps, TNS -4.8 ps (func, worst of SS and FF)
    second round, estimated: setup WNS 5.3 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps (func, worst of SS and FF)
    second round: 50 new, 21 resized, 0 moved and 11 removed instances

It gave the three clock pins of ``u_l2_reader.u_reorder.beat_reg`` (95.9 ps at SS) one buffer, and 15 nets a slew
buffer: five driven by the slice u_slice0's ``hist_data`` outputs and one by its ``scan_out[2]``, the rest by
buffers of 2 to 5 drive. The setup repair removed 11 buffers, inserted 5, resized 36 cells and swapped pins on 7;
the hold repair inserted 20 buffers for 27 endpoints. Legalisation's largest move of a new cell was 66.4 um (which cell was not read). The setup
repair's table, from the log::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.396 |    -8767.1 |    -1522.1 |     78 |
         132* |      11 |      34 |        5 |      0 |     7 |    +0.0% |   -7.717 |    -8550.5 |       -7.7 |     78 |
        final |      11 |      36 |        5 |      0 |     7 |    +0.0% |    5.270 |    -8542.8 |        0.0 |      0 |

Route of the whole top (FLOW_ECO_STAGE=5_3_eco): 109,812 nets keep the detailed route's guides and 91 get a box over
their pins. 21 passes in 6,167 s (1 h 43 min), 30.6 GB at the peak::

    violations by pass: 26,158  2,917  2,040  114  55  29  29  28 (passes 8 to 14)  42  28 (passes 16 to 19)  3  0

The 28 that stayed from pass 8 to pass 19 were shorts, 24 on M6 and 4 on M7. The antenna check finds nothing.

Final stage (FLOW_FINAL_SOURCE=5_3_eco), extracted, 227 s::

    setup WNS -18.8 ps, TNS -158.6 ps; hold WNS -11.2 ps, TNS -24.6 ps (func, extracted, worst of SS and FF)

The final stage's electrical report lists no pin over its limits. GDS, the three views (one corner a session) and
the picture came from make.

Where the estimate and the extraction part
------------------------------------------

A probe on the final database (its own SPEF, both corners) lists 18 setup endpoints under 0: the lane allocator's
``fit_one[58]`` (-18.8 ps), ``fit_two`` and ``g_queue[2].store_level[0]`` (-13.2 ps to -2.7 ps), the emitter's
``g_buffer[1..5,7].beat[194]`` (-16.2 ps to -2.0 ps), a scatter lane gate's enable (-2.9 ps) and
``u_prefix_scan.offset_data[262]`` (-0.3 ps). The hold misses are at FF, on four emitter registers behind the input
``emit_ready`` (``skid_valid`` -11.2 ps, ``emit_valid`` -7.5 ps, ``drain_done`` -5.6 ps, ``emit_last`` -0.3 ps) and
one scan input (``g_axis[2].u_quantizer.q[11]`` SI, -0.1 ps).

The same endpoints were read on the first round's routed database with its extraction (a second probe):
``fit_one[58]`` had +0.4 ps there, ``g_buffer[1].beat[194]`` -16.6 ps, ``skid_valid`` +43.2 ps of hold. So the
beat[194] paths were missing already and the round's estimate had them met; the lane allocator's paths lost about 19
ps; the hold at ``skid_valid`` lost 54 ps. The input's budget is timed from the register clock pin nearest the
clock's mean arrival (the sign-off command's at_mean_arrival), which in the final database is ``store_level[14]``,
behind a clock pin buffer of the first round; which pin that is, and its arrival at FF, moves when the tree's
arrivals move. A third probe, the round's saved database with the first round's SPEF read after a placement estimate, cannot
stand for the round's own session: the SPEF there overwrites the changed nets with their old connections.

A fourth probe ran the round's script again up to the end of its repairs (the same estimate, +5.3 ps and +8.0 ps)
and read three paths there, beside the same paths in the final database:

.. list-table::
   :header-rows: 1

   * - path
     - the round's estimate
     - final database, extracted
   * - ``g_buffer[1].beat[194]``, setup at SS
     - +8.6 ps: launch clock 780.4 ps, data at 1,554.5 ps
     - -16.2 ps: launch clock 786.6 ps, data at 1,580.8 ps
   * - ``fit_one[58]``, setup at SS
     - +10.2 ps
     - -18.8 ps
   * - ``emit_ready`` to ``skid_valid``, hold at FF
     - +40.3 ps: the port's own delay 62.4 ps on 24.7 fF
     - -11.2 ps: the port's own delay 20.1 ps on 14.8 fF

The hold path shows the estimate of a new net. The round put the hold buffer ``hold20441`` on ``emit_ready`` right
after the port. The placement estimate of the net from the port to that buffer, taken before legalisation, gave
24.7 fF and 42.3 ps more delay at the port than the routed net has. The hold that the buffer was meant to add came
from that wire, and the route did not have it. The beat[194] path runs through cells that the round did not change,
and its data arrive 26.3 ps later in the final database: 6.2 ps from a later launch clock, the rest on nets routed
again. Both kinds of error are there, and their shares over all endpoints were not counted.

The same repairs on the slice (slice-eco-3)
-------------------------------------------

A scratch copy of flow/eco_second.tcl that reads the slice's routed database and its extraction (5_route.odb and
5_route.spef of slice-route-3), and stops before legalisation, ran on 3 threads (262 s, 2.7 GB)::

    first round routed, extracted: setup WNS -90.0 ps, TNS -584.9 ps; hold WNS 7.2 ps, TNS 0.0 ps (func, worst of SS and FF)
    after repair_design: setup WNS -29.5 ps, TNS -240.0 ps; hold WNS 3.4 ps, TNS 0.0 ps (func, worst of SS and FF)
    second round, estimated: setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps (func, worst of SS and FF)

It found 31 register clock pins over 60 ps at SS on six of the scatter queues' gated leaves (slots 0, 1, 10, 12, 26
and 28; up to 71.0 ps) and gave each leaf's group a buffer, put 9 slew buffers on the extraction's slew misses
(``deq_entry[139]`` at 370.2 ps the worst, five of them queue slot gate enables), and repair_design added 19 buffers
on 11 nets; the setup repair resized 17 cells and the hold repair added 3 buffers. Nothing of it was legalised or
routed: the slice's detailed route took 34.2 GB (slice-route-3), more than the machine leaves beside the top's
route or sign-off.

Sign-off (top-signoff-7)
------------------------

``signoff run signoff/bvh_sort.toml -j 12 --record``: 4,550 s on 12 cores, 21.3 GB at the peak. Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 24 passed; failed: electrical; open: size, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

electrical fails only on its pending row, which holds nothing that fails any more, so the row is removed::

    FAIL  electrical   13 of 14 items passed, 1132 s
            fail pending/*: nothing fails under the pending row bvh_sort:electrical: remove the row

drc passes (490 of the die's 2,450 windows, no marker outside the 17 rules that stock blocks break too), and so do
lvs, routing, ir (0.62% on VDD at u_slice2, 1.24% on VSS beside the keep-out), power (456.1 mW), rtl, mutants and
the rest. The run wrote its figures to runs/signoff.csv (``--record``). The open items::

    fail setup/func/SS: -0.018779 ns (at least 0), u_lane_allocator.applied_two[7]$_SDFF_PP0_/QN to u_lane_allocator.fit_one[58]$_SDFF_PP0_/D; 18 of 26469 endpoints miss, by 0.1586 ns in all
    fail hold/func/SS: -0.019478 ns (at least 0), emit_ready to u_emit_stage.skid_valid$_SDFFE_PP0P_/D; 3 of 26465 endpoints miss, by 0.03608 ns in all
    fail hold/func/TT: -0.016634 ns (at least 0), emit_ready to u_emit_stage.skid_valid$_SDFFE_PP0P_/D; 4 of 26465 endpoints miss, by 0.03675 ns in all
    fail hold/func/FF: -0.012668 ns (at least 0), emit_ready to u_emit_stage.skid_valid$_SDFFE_PP0P_/D; 5 of 26465 endpoints miss, by 0.03068 ns in all
    fail port_skew/func/SS/clk: 0.089284 ns (at most 0.046875), u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]$_DFF_P_/CLK at 0.614, mean 0.7033; 1 of 513 port registers over
    fail cells: 93522 cells (at most 54000), buffers and ties aside; 36000 planned
    fail sort_slice: build/signoff/sort_slice/report.json says OPEN

The shift mode gives the same hold figures. Sign-off's hold at SS (-19.5 ps) is worse than the final stage's worst
of SS and FF (-11.2 ps) on the same path; the two extract the layout with different tools, and which register clock
pin the input budget is timed from depends on the arrivals each reads.

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-5 (top-eco-3)
     - top-signoff-7 (top-eco-4)
   * - setup at SS
     - -94.4 ps, 65 endpoints, TNS -1.497 ns
     - -18.8 ps, 18 endpoints, TNS -0.159 ns
   * - hold at SS / FF
     - -0.8 ps on 1 / -5.5 ps on 4
     - -19.5 ps on 3 / -12.7 ps on 5
   * - pins over the slew limit, SS / TT / FF
     - 15 / 2 / 1, worst 420.6 ps
     - none
   * - port registers off their mean (SS)
     - 1, 88.8 ps
     - 1, 89.3 ps (the same register)
   * - register clock pins over 60 ps at TT
     - 3, 86.0 ps
     - none
   * - drc, lvs, routing
     - pass
     - pass
   * - static drop, VDD / VSS
     - 0.62% / 1.24%
     - 0.62% / 1.24%
   * - wire length
     - 952,976 um
     - 951,518 um

With the row removed, ``signoff run signoff/bvh_sort.toml --only electrical -j 4 --out build/signoff8/bvh_sort``
(top-signoff-8, 541 s) reads ``PASS  electrical   13 of 13 items passed``; its verdict is PARTIAL, since it runs
that check alone. A full run with the row removed has not been run.

Own checks (top-signoff-7)
--------------------------

Flat timing, on the run's netlist and parasitics with the slice's run slice-signoff-3::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS          -90.0      -2191.5      -73.9      -2125.2
    shift  SS          330.1          0.0      -62.7      -1252.8
    func   FF          200.9          0.0      -38.4      -1121.3
    shift  FF          620.6          0.0      -31.2       -483.2

The worst setup path is now the slice's own (``u_slice3/u_scatter_queues.release_slot[9]`` to
``u_slice3/out_entry[139]``, the slice's open -90.0 ps). The hold misses are at the top's inputs: ``emit_ready`` to
``u_emit_stage.skid_valid`` (-73.9 ps at SS) and the L2 read-data inputs. With the slices' registers in the count, the
input's budget starts at a slice register clocked at 601.6 ps (``u_slice2/u_scatter_queues.free_list[26][1]``), and
the capturing port register is clocked at 782.3 ps (design review B3). Each session again reports 5,612 drivers
without parasitics and none partly annotated; they were not traced again.

Clock groups at SS (FF passes): L2 port registers 718.2 to 799.8 ps and emitter port registers 751.2 to 786.3 ps,
against 250 ps. Targets fail on those two and on the slice-facing registers, 647.5 to 841.7 ps against 702.5 ±
46.9 ps. Utilization is 79.5%, channels 11.98 um, spine 90.72 um, keep-out clean (8 nets with patches within 0.2 um,
none inside), SLVT 22.9% of 108,704 cells. The scan shift passes through 20 chains, 76,338 flops.

Next
----

- Time the round's repairs again on the cells' legal places, and repair what that shows before the route: the hold
  buffer on ``emit_ready`` counted a port wire that the routed database does not have. In the round's own session
  this does not work yet. A fifth probe timed the design again after legalisation and ran both repairs once more:
  the figures stayed at +5.3 ps and +8.0 ps, and the port's net still read 24.7 fF. Whether legalisation moved
  that buffer, and whether the session estimates again the nets of moved cells, was not read; a check in a session
  of its own, on the legalised database, would settle it.
- Route the next round's few changes incrementally. Routing the whole top again moves every net's parasitics, and
  the round's estimate missed by 24 ps of setup and 19 ps of hold. A route that keeps the wires of the nets that the
  round does not touch, and takes the wires off the nets around any pin that DRT-1231 names, would leave the rest
  of the extraction as it was.
- The emitter's ``beat[194]`` endpoints missed by 16.6 ps before the round and 16.2 ps after it, though the round
  estimated them met: read what the round changed on them.
- The port register ``u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]`` needs at least 42.4 ps more clock latency at SS.
- The slice: the round's repairs (slice-eco-3) with a route of their own, on a machine left to it (34.2 GB). Its
  views then change, and the top runs again from its global route.
- Design review B3's RTL change puts the port registers on the early side of the tree; the hold misses at the
  inputs in flat timing and at ``emit_ready`` come from the same late clock.
