top-grt-1 and top-grt-2: the top's global route in the raised spine
====================================================================

Commands: ``make FLOW_THREADS=5 bvh_sort-grt`` on top-cts-4 at commit 5c9fca2 (the first top stage that reads the
routed slice's views of slice-route-3), stopped during its repair; then two probes of the same global route on the
same database, writing guides only.

FastRoute, as committed then, ended its 20 extra iterations with overflow (606 s)::

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        1225880   336108      27.42%       5 /  0 / 10304
    M3        1968569   502873      25.55%       0 /  5 / 49004
    M4        1801314   417780      23.19%       3 /  0 / 2826
    M5        1982908   259381      13.08%       0 /  3 / 9223
    M6        1317152   174978      13.28%       2 /  0 / 225
    M7        1341977    24829       1.85%       0 /  1 / 47
    Total     9637800  1715949      17.80%      10 /  9 / 71629

Every overflowing gcell in its congestion report has a capacity of 0 and lies over a slice, and its nets are the L2
and emitter pin nets (``emit_data`` 16,800 entries, ``l2_rdata`` 12,545, the rest ``emit_ready``, ``emit_last`` and
``emit_valid``). The spine itself has 13 units of overflow. M7 is hardly used, although its resources over the
slices are counted (1,729,552 before derating, the whole die). A probe without extra iterations wrote the guides. The
pin net ``l2_rdata[82]`` leaves its M7 pin on the die's south edge, drops to M5 in the first gcell and runs up M5 over
the south-west slice, whose abstract blocks M1 to M6::

    131100 0 131670 570 M7
    131100 0 131670 131100 M5
    99750 130530 131670 131100 M4

A second probe with ``global_route -use_cugr`` took 36 s and left 2,515 units of wire overflow. It takes the same net
up M7 to the spine and along M6 there::

    131100 0 131670 132240 M7
    99750 131670 131670 132240 M6

So the stage now uses CUGR at the top, for the incremental routes of the repair too (FastRoute stays on the slice,
which routed clean with it).

top-grt-2: CUGR in the stage
----------------------------

Commands: ``make FLOW_THREADS=5 bvh_sort-grt`` at commits 6640074 and then with the edge strips below, each stopped in
its repair, and a probe of the stage cut after the global route that reports the worst paths.

The first run stopped in its repair with GRT-0232 (congestion too high), because the incremental call did not
pass ``-allow_congestion`` and the global route's options are set again at every call; the flag is now passed. Its
global route left 2,410 units of wire overflow (68 s), but timing with its parasitics read -1,075.8 ps. The probe
showed why: CUGR ran the emitter pin net ``emit_data[87]`` along the 2.16 um margin between the die's edge and the
north-west slice to the die's west edge, then down and back east, so the port saw a 4.6 ns edge::

    1710 348270 301530 349002 M4        (along the north edge)
    1710 161310 2280 349002 M3          (down the west edge)
    4609.5 1540.5 2680.7 ^ emit_data[87] (out)
    -1350.8   slack (VIOLATED)

The margins outside the spine are now blocked on M2 to M6 before the global route. With them the overflow was 2,288
and the worst slack -961.7 ps: the L2 pin nets now run along the first gcell row of the slice (y = 2.28 to 2.85 um,
partly over the margin) to the 12 um gap between the southern slices and up the gap on M3, instead of straight up
M7::

    137940 0 138510 2850 M7
    137940 2280 344850 2850 M4
    344280 2280 344850 139650 M3
    -803.7   slack (VIOLATED)   l2_rdata[6] to u_l2_reader.bnd_data[6]

So neither router takes the pin nets straight up M7 over a slice as the floorplan intends (Specification,
Floorplan), and the top is not routed. Not tried yet: routing the 583 L2 and emitter pin nets on M7 from each pin to
the spine's edge before the global route (a scripted pre-route of straight M7 wires), so that the global router only
joins them in the spine, and spreading the emitter pins (259 pins now on 33 um).
