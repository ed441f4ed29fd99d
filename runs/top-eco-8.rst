top-eco-8: both ECO rounds of the top on the changed RTL
========================================================

The top of top-route-7 (RTL at commit 27feaa5) through the first ECO round (flow/eco.tcl, route flow/eco_route.tcl),
the extraction of its route, the second round (flow/eco_second.tcl) and its route, then the final stage. Commands,
in a worktree of commit 3477f71 with build/ the folder of top-route-7: ``make FLOW_THREADS=14 bvh_sort-eco``, ``make
FLOW_THREADS=14 bvh_sort-eco-second``, ``make FLOW_THREADS=14 bvh_sort-final``, ``make FLOW_THREADS=7 -j 2
bvh_sort-gds build/bvh_sort/bvh_sort.lef``, with nothing else on the machine. Both rounds read the SDC after the
extraction (commit 3477f71), and the second round repairs slew from 20% under the limit and the hold of the L2 read
inputs with emit_ready's 25 ps allowance.

First round (5_2_eco, 288.0 s, 5.1 GB)::

    routed, extracted: setup WNS -80.1 ps, TNS -1722.4 ps; hold WNS -40.0 ps, TNS -1889.2 ps
    clock pins given their own buffer: 10
    repair_design: 116 slew violations; 25 resized, 39 buffers in 95 nets
    repair_timing setup: 187 endpoints; -> +5.3 ps (61 resized, 1 buffer, 1 pin swap)
    repair_timing hold (functional and shift paths): 1,190 endpoints, -45.3 ps -> +8.0 ps, 1,059 hold buffers
    first round, estimated: setup WNS 5.3 ps, TNS 0.0 ps; hold WNS 8.0 ps, TNS 0.0 ps
    ECO: 1109 new, 74 resized, 0 moved and 0 removed instances; 5184 nets unwired for routing

Its route of the whole top (5_2_eco_route, 4,822.4 s, 32.1 GB peak): 105,790 nets, 104,034 on the detailed route's
guides and 1,756 with a box over their pins; 583 pin nets in their pins' columns. Violations by pass: 26,613 after the
first, 110 after the fourth, 28 from pass 6 to 17, 7 from pass 18 to 45, 3 from pass 46 to the end. It ended with 3
shorts, no antenna violation (reports/route_drc_eco.rpt)::

    Short  obstruction and net emit_data[127]   (302.773, 346.432) - (303.211, 346.464) on M6
    Short  obstruction and net emit_data[130]   (302.773, 346.560) - (303.211, 346.592) on M6
    Short  nets emit_data[127] and emit_data[130]  (302.784, 346.421) - (302.816, 346.603) on M7

The stage writes its database with them, as flow/eco_route.tcl does (README, known gaps); the second round's route
lays every wire again.

Second round (5_3_eco)::

    first round routed, extracted: setup WNS -6.4 ps, TNS -8.6 ps; hold WNS 1.7 ps, TNS 0.0 ps
    delaybuf_15_clk (39.2 ps) removed: its latest port register was +60.4 ps from the mean, its earliest +55.5 ps
    clock buffers for pins over 60.0 ps: 0
    slew misses in the extraction: 11 nets, 11 buffers (the worst slice_hist_data[69], 414.2 ps, beside
      u_slice0/hist_data[69])
    repair_design (from 20% under the limit): 24 resized, 62 buffers in 117 nets
    repair_timing setup: 12 endpoints -> +6.9 ps (4 resized, 2 buffers)
    repair_timing hold (inputs with their allowance): 197 endpoints -> +8.1 ps, 60 hold buffers
    second round, estimated: setup WNS -17.8 ps, TNS -127.9 ps; hold WNS 8.1 ps, TNS 0.0 ps
    second round: 251 new, 28 resized, 0 moved and 1 removed instances

The round's worst setup path after its hold repair is an L2 input::

    Startpoint: l2_rdata[33] (input port clocked by clk)
    Endpoint: u_l2_reader.bnd_data[33]$_DFF_P_
      728.4 ^ u_lane_allocator.head[394]$_DFF_P_/CLK   (reference pin)
      470.0 1198.4 v input external delay
     1613.4 ^ u_l2_reader.bnd_data[33]$_DFF_P_/CLK     (capture, 937.5 ps later)
      -17.8   slack (VIOLATED)

The capture register is clocked 52.5 ps before the reference pin, and the hold buffers that the 25 ps allowance put
on the L2 read inputs take from the same path's setup: the setup repair had reached +6.9 ps before the hold repair.
The allowance thus trades the L2 inputs' setup for their hold at sign-off. Sign-off on this layout (run
top-signoff-11) found hold met at every corner and setup missed on 7 endpoints, of which the five that its report
lists run inside the lane allocator (applied_two to fit_two). The L2 read inputs' own setup slack there was not
reported.

Its route of the whole top (5_3_eco_route, 4,527.8 s, 33.5 GB peak) ended with no violation after 44 passes: 28,028
after the first, 3,444, 2,678, 149, 53, then 30 to 28 to pass 19, 7 from pass 20 to 42, 1, 0. The stage's route
report (reports/route_drc_5_3_eco.rpt) is empty, so the first round's 3 shorts are gone. Wire 917,406 um.

Final stage (6_final, 131.4 s), reading the second round's database: setup -14.2 ps (TNS -56.5 ps), hold +6.7 ps, in
the flow's own timing, which reads the SDC before the extraction (flow/finish.tcl). GDS and views (slow, typical,
fast: 53.6, 51.7 and 46.5 s) followed; the cell report counts 12,254 SDFHx1 flops, 4 sort_slice and 2
fakeram7_64x256. The stage logs of the final stage and views were later overwritten by run top-eco-9, which reran
them; the figures here are as the stages printed them in this run.

