top-eco-7: the top's two ECO rounds with the keep-out's guide detour and no setup misses allowed in hold repair
===============================================================================================================

Commits eddff06 to b361c87, in the build folder of top-route-6 and top-eco-6: ``make FLOW_THREADS=10 bvh_sort-eco
build/bvh_sort/5_2_eco.spef`` (the first round, its route of the whole top and that route's extraction), then
``make FLOW_THREADS=10 bvh_sort-final`` (the second round, its route of the whole top, the final stage) and ``make
FLOW_THREADS=5 -j 2 bvh_sort-gds build/bvh_sort/bvh_sort.lef`` (GDS and the three one-corner views). The rounds read
the detailed route of top-route-6; placement, clock tree and that route were not run again.

What changed against top-eco-6
------------------------------
- The route stage's guide boxes (flow/eco_route.tcl). A net that the round changes gets one guide box over its pins on
  every layer. In top-eco-6 two such nets, ``net15793`` and ``net15799``, run from cells at y = 147 um to wire
  buffers at y = 194.7 um, straight over the keep-out (x = 445.3 to 485.3 um, y = 154.5 to 194.5 um, blocked on M1 to
  M7). Their boxes, x = 465.1 to 468.0 um, lay inside the keep-out for its whole height; the router left them inside
  it and both rounds' routes stalled on the same 6 shorts (a probe session read the two nets' pins, guides and the
  obstructions from 5_2_eco.odb). A probe of every guide of that database found the keep-out cutting across the boxes
  of five nets (the two above, ``net13687``, ``_049299_`` and the clock net ``clknet_5_28__leaf_clk_regs``); the other
  three had routed round it outside their boxes. The stage now finds the obstructions that block every routing layer,
  and a box that one cuts across from side to side is widened round it on its nearer side by 8 global-route cells
  (4.56 um); a net whose kept guides are cut across that way gets a new box.
- The first round's hold repair no longer runs with ``-allow_setup_violations`` (flow/eco.tcl), and the stage
  reports its estimate after the hold repair. In top-eco-6 the option let the repair put seven hold buffers, about
  230 ps, on the emit lane path ``u_emit_stage.read_index[0]`` to ``g_port_lane[1].lane_data[80]``, which then read
  -164.3 ps.
- The second round (flow/eco_second.tcl) takes a clock tree delay buffer (``delaybuf_*``) out where a register on a
  port path below it is clocked more than 35 ps after the clock's mean arrival at SS and every register below it
  stays within 35 ps before the mean without it. On the extraction of top-route-6, a probe session of that code
  took out ``delaybuf_6_clk`` (37.1 ps) above the emitter's lane 1, whose registers read 47.5 to 54.2 ps after the
  mean (limit 46.9 ps) and 23.4 ps after it without the buffer. The second round also repairs emit_ready's hold
  against a budget 25 ps earlier than the SDC's (eco_repair_hold, as in the incremental round).

First round (5_2_eco, 212.8 s, 5.3 GB)::

    routed, extracted: setup WNS -139.7 ps, TNS -5154.3 ps; hold WNS -5.7 ps, TNS -14.3 ps (func, worst of SS and FF)
    repair_design: 25 resized, 25 buffers in 88 nets
    repair_timing setup: -100.760 -> +5.364 ps (119 resized, 20 pin swaps)
    repair_timing hold (functional and shift paths): -68.985 -> +8.053 ps, 336 hold buffers
    first round, estimated: setup WNS 0.8 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps (func, worst of SS and FF)
    ECO: 1311 new, 134 resized, 0 moved and 0 removed instances; 7456 nets unwired for routing

The hold repair put 336 buffers where top-eco-6's put 1,262.

Its route of the whole top (5_2_eco_route, 4,247.6 s, 31.3 GB; the make command with the round and the extraction 4,509.7 s): 109,921 nets, 107,960 on the detailed
route's guides and 1,961 on a box over their pins; 5 boxes widened round the keep-out. Violations after each pass::

    25364 2866 1991 91 13 13 7 7 7 7 7 7 7 7 7 7 7 7 5 0

No violation after 20 passes; check_antennas found 0 net and 0 pin violations.

Second round (5_3_eco, 197.7 s, 4.1 GB)::

    first round routed, extracted: setup WNS -58.7 ps, TNS -2850.8 ps; hold WNS -16.5 ps, TNS -333.2 ps (func, worst of SS and FF)
    clk mean arrival at the registers: 691.9 ps at SS; 725 cells on port paths
    clock delay buffers removed above late port registers: 0
    slew misses in the extraction: 16 nets, 16 buffers
    repair_design: 1 buffer, 48 nets
    repair_timing setup: -58.717 -> +5.264 ps (5 buffers removed, 16 resized, 2 inserted, 4 pin swaps)
    repair_timing hold (emit_ready's budget 25 ps earlier): -41.473 -> +8.055 ps, 117 hold buffers
    second round, estimated: setup WNS -0.3 ps, TNS -0.3 ps; hold WNS 8.1 ps, TNS 0.0 ps (func, worst of SS and FF)
    second round: 136 new, 16 resized, 0 moved and 5 removed instances

On the first round's new route no port register was more than 35 ps late, so no delay buffer came out (the worst,
``u_emit_stage.drain_done``, read 44.5 ps after the mean on top-eco-6's first-round route in a probe session; on this
route the stage did not print it). The first round's extraction was -58.7 ps where top-eco-6's was -164.3 ps.

Its route of the whole top (5_3_eco_route, 4,305.0 s, 30.1 GB): 110,052 nets, 109,845 on the first round's guides
and 207 on a box; no box or kept guide was cut across by the keep-out. Violations after each pass::

    25810 2882 2041 108 55 14 14 14 14 14 14 14 14 14 14 14 14 5 0

No violation after 19 passes; check_antennas found 0 net and 0 pin violations.

Final stage (6_final, 113.7 s), extracted at both corners::

    setup WNS -23.1 ps, TNS -100.6 ps; hold WNS -17.8 ps, TNS -19.6 ps (func, extracted, worst of SS and FF)

GDS 6_final.gds and the three views (one corner a session) were written in 132 s.

Reading
-------
Both routes ran to no violation, and each whole-top route took 1 h 11 to 1 h 12 min in 30 to 31 GB. The second
round again estimated about 0 ps of setup and +8 ps of hold, and its route of the whole top moved the parasitics of
nets it had not touched: the final stage reads -23.1 ps and -17.8 ps, about where top-eco-4 ended (-18.8 ps and
-11.2 ps in its final stage). The sign-off run on this layout is top-signoff-9.
