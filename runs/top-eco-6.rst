top-eco-6: the top's first and second ECO rounds on the slice's new views
==========================================================================

Commit 6581b6d, in the build folder of top-route-6: ``make FLOW_THREADS=10 bvh_sort-final``, which runs the
extraction of the route, the first ECO round and its route of the whole top (flow/eco.tcl, flow/eco_route.tcl), the
extraction of that route, the second round and its route (flow/eco_second.tcl, flow/eco_route.tcl), and the final
stage. This record covers the chain up to the second round's repairs; its route was still running when this record
was written.

First round (5_2_eco, 197.4 s, 5.2 GB)::

    routed, extracted: setup WNS -139.7 ps, TNS -5154.3 ps; hold WNS -5.7 ps, TNS -14.3 ps (func, worst of SS and FF)
    repair_design: 25 resized, 25 buffers in 88 nets
    repair_timing setup: -100.760 -> +5.364 ps (119 resized, 20 pin swaps)
    repair_timing hold (functional and shift paths): 1262 hold buffers, +8.053 ps
    ECO: 1297 new, 134 resized, 0 moved and 0 removed instances; 7594 nets unwired for routing

The +5.364 ps is the setup repair's own figure. The hold repair that followed ran with -allow_setup_violations, and
the stage reported no setup figure after it, so no estimate of setup after the round exists for this run (the
README's summary of this run gave +5.4 ps as the round's estimate; that was the setup repair's figure only). Run
top-eco-7 drops the option and reports the estimate after the hold repair.

Its route of the whole top (5_2_eco_route, 5,739.4 s, 28.9 GB; router 5,680 s): 109,907 nets, 107,890 on the
detailed route's guides and 2,017 on a box over their pins; violations after each pass::

    25740 2932 1986 96 20 20 11 11 11 11 11 11 11 15 13 13 13 13 6 6 10 10 10 10 10 6 ... 6 (48 passes)

It ended with 6 violations, all shorts of two nets (``net15793``, ``net15799``) with an obstruction on M2 to M4 at
x = 467.9 to 468.7 um, y = 154.5 to 164.1 um (build/bvh_sort/reports/route_drc_eco.rpt); check_antennas found none.
The stage writes its database with them and does not stop; the second round takes the wires off the nets of the
route's last violations (flow/eco_route.tcl), so its route lays those two nets again.

Second round (5_3_eco, 175.7 s, 3.9 GB)::

    first round routed, extracted: setup WNS -164.3 ps, TNS -6395.6 ps; hold WNS -17.9 ps, TNS -321.7 ps
    slew misses in the extraction: 18 nets, 18 buffers
    repair_timing setup: 159 endpoints, -> +5.783 ps (49 resized, 1 inserted, 1 removed, 4 pin swaps)
    repair_timing hold: 108 endpoints, 115 hold buffers, +8.043 ps
    second round, estimated: setup WNS 1.8 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps (func, worst of SS and FF)
    second round: 134 new, 40 resized, 0 moved and 1 removed instances

Worst paths of the first round's extracted route (a probe session outside the flow on 5_2_eco.odb and 5_2_eco.spef,
SS only, ``report_checks``):

- setup: ``u_emit_stage.read_index[0]`` to ``u_emit_stage.g_port_lane[1].lane_data[80]``, -164.3 ps, and seven
  more emit lane registers of lane 1 to -134.3 ps. The path carries seven hold buffers of the round (``hold19933``
  to ``hold19938`` and ``hold16078``, about 230 ps between them) between its gates: the round's hold repair put them
  on a path whose setup it judged with estimated nets. The same kind of miss followed the first round in top-eco-3.
- hold: ``emit_ready`` to ``u_emit_stage.drain_done``, -17.9 ps (input external delay at 667.2 ps, register clock
  at 783.5 ps), and the L2 read-data port registers ``u_l2_reader.bnd_data[*]`` to -14.2 ps: the port registers'
  late clock of design review B3.

Against the same rounds on the old views (top-eco-3 and top-eco-4): the first round's route read -94.4 ps and -5.5 ps
there, and the second round estimated +5.3 ps and +8.0 ps.
