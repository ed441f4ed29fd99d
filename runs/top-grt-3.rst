top-grt-3 to top-grt-5, top-place-9, top-cts-5, top-route-1: the top's pin nets on M7 and its pin access
=========================================================================================================

These runs take the top from the detours of top-grt-2 to a global route whose L2 and emitter pin nets run straight
down M7, and to a pin access that passes. Each stage ran with ``FLOW_THREADS`` of 8 (10 for the detailed route)
on the routed slice's views of slice-route-3. The probes are OpenROAD scripts outside the repository that repeat the
stage up to its global route and report more; their lines are quoted below.

top-grt-3: the slices blocked in full (commit 44dd9a4, on top-cts-4)
---------------------------------------------------------------------

The slice's abstract blocks M1 to M6 only from 1.08 um inside its west and east edges and up to 0.77 um short of its
far edge (``RECT 1.08 0 339.768 126.131`` in a 340.848 x 126.900 um block). CUGR had run the L2 pin nets along that
free row in top-grt-2. The stage now blocks each slice in full below M7, except 1.08 um along its spine edge. CUGR's
first route::

    Total wire overflow:   2523
    Min resource:          -19.621052631578948
    Bottleneck:            (3, 562, 611)
    worst slack max -211.7
    worst slack min -48.2

The pin nets now run on M7: their guides measure 81.6 mm on M7 against 17.2 mm on M2 to M6, most of it in the spine.
The bottleneck cell lies in the blocked margin at the north edge, over the emitter pins. A probe of the pins against
the M7 supply straps found 65 of the 583 L2 and emitter pins in global-route cells that a strap pair covers by more
than 0.3 um of their 0.57 um. Over a slice M7 is the only layer left, so such a net can only leave its column through
the blocked margin. The repair then stopped: with ``-skip_buffer_removal`` (added after GRT-0703 in top-grt-2)
CUGR's incremental route lost the routes of 31 changed nets and ended on RSZ-0074::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _049303_. ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_120419_/Y' and net '_050191_' at grid (424365, 174705): found route to 4 pins, expected 5

A FastRoute probe on the same database, with the slices blocked in full, ended its 20 extra iterations after
12 min 13 s with 158,042 units of overflow (80,339 on M3, 37,608 on M2) and -559.8 ps. Its pin-net guides measure
79.0 mm on M3 and 59.8 mm on M2 against 14.6 mm on M7. FastRoute stays off the top.

top-place-9 and top-cts-5: the pins out of the straps' columns (commit 44dd9a4)
--------------------------------------------------------------------------------

pins.tcl keeps the L2 and emitter pins out of each M7 strap pair's span and 0.6 um either side (flow/bvh_sort/straps.tcl
holds the straps' geometry for pdn.tcl and pins.tcl). The pins are now three tracks apart. A check in pins.tcl stops
the stage if any drawn M7 strap lies outside the spans that it expects. It was run once on the top-cts-4 database
with the offset moved to 4.0 um, and it stopped there::

    Error: pintest.tcl, 8 M7 strap of VDD at 684.96 to 685.504 um lies outside the straps that pins.tcl expects

With the real offset, the same probe found no pin in a strap column. The emitter pins now span 259.2 to 322.9 um and
the L2 pins 42.6 to 322.9 um.

``make FLOW_THREADS=6 bvh_sort-cts`` rebuilt the floorplan, scan, grid, placement and tree::

    worst slack -60.0 ps, total negative slack -409.7 ps (SS, func)      (place_summary.rpt, top-place-9)
    cells 100160, scan flops 12246, SLVT 24.2%
    bvh_sort 3_place: 1503.67 s, 2611604 KB
    setup WNS -21.3 ps, TNS -102.4 ps; hold WNS 9.7 ps, TNS 0.0 ps (func, worst of SS and FF)   (top-cts-5)
    bvh_sort 4_cts: 558.64 s, 2668180 KB

top-grt-4: repairs on the first route's parasitics (commit b8b8370, on top-cts-5)
----------------------------------------------------------------------------------

A CUGR probe on top-cts-5 left 790 units of overflow (bottleneck ``(5, 126, 0)``, the L2 pins' margin row). The
pin nets run on M7: 80.7 mm of guides there against 15.9 mm below. On the same database the probe read -177.4 ps with
the global route's parasitics and -45.4 ps with the placement estimates. The worst path is in the lane allocator
(``variant[60]`` to ``variant[29]``). On it a NAND3x1 drives 21.5 fF at a 248.4 ps slew, and a NOR2x1 drives 18.3 fF
at 294.5 ps. So the repair at this stage has to see the route.

A second probe wrote the route's parasitics with ``estimate_parasitics -global_routing -spef_file``. It then set the
resizer to placement estimates and read the SPEF back with ``read_spef -corner``. The repairs see the route on the
nets that they leave alone, and the placement estimate on the nets that they change::

    after read_spef          worst slack max -168.6
    after repair_design      worst slack max -141.9
    after repair_timing      worst slack max 15.1      (-max_passes 3)

A second full CUGR route in the same session counted 59,773 units of overflow and stopped on
``[ERROR GRT-0076] Net register_tree_delay_1 does not have route guides``. So route.tcl now repairs the top this way,
and the detailed-route stage routes the top globally again, in a session of its own. The stage (499 s)::

    Total wire overflow:   790
    worst slack max -177.4
    worst slack min -89.1
    [INFO RSZ-0038] Inserted 71 buffers in 147 nets.          (repair_design, 130 resized)
    final |       1 |     137 |       37 | ...  15.077 ...     (repair_timing setup)
    [INFO RSZ-0032] Inserted 3779 hold buffers.                (2,845 endpoints, mostly scan inputs)
    setup WNS -59.8 ps, TNS -1008.0 ps; hold WNS 20.0 ps, TNS 0.0 ps (func, global-route parasitics, the repaired nets estimated from the placement, worst of SS and FF)

top-route-1: no access point for the slices' busy pins (commit b8b8370)
------------------------------------------------------------------------

The detailed-route stage's own global route left 837 units of overflow, with setup at -120.5 ps (TNS -6,816.6 ps) and
hold at -2.4 ps. Its pin access then stopped after 93 s::

    [ERROR DRT-0073] No access point for u_slice0/busy (sort_slice).
    (and u_slice1, u_slice2, u_slice3)

``pin_access`` probes on 5_1_grt.odb gave the same four errors with the stage's obstructions removed, and again with
the M5 straps beside ``u_slice0/busy`` removed. The top's database holds the slice master from the floorplan, that is,
the abstract of the slice's clock-tree database. Its obstructions run from y = -0.2 um, because that database's clock
pin hung 0.2 um outside the slice. With the routed slice's abstract swapped in, every busy pin passed, but each
slice's ``clk`` failed. It still failed with the net's non-default rule removed, with the net typed SIGNAL, and with
the pin cut to 0.084 um. The clock pin's centre lies a quarter of an M5 pitch off the tracks (172.584 um against
172.572 and 172.620), which the other pins do not. With an M5 track added over each clock pin, the probe passed::

    track at 172584
    track at 525408
    PA DONE

route.tcl now does both at the top (commit ba5443d).

top-grt-5: the stage on the routed abstract (commit ba5443d)
------------------------------------------------------------

::

    slices on the routed slice's abstract: 4
    M5 tracks added over the slices' clock pins at 172.584 525.408 um
    Total wire overflow:   820
    worst slack max -200.5
    worst slack min -68.6
    [INFO RSZ-0038] Inserted 63 buffers in 133 nets.           (repair_design, 123 resized)
    final |       1 |     104 |       21 | ...  15.264 ...      (repair_timing setup)
    [INFO RSZ-0032] Inserted 3026 hold buffers.                 (2,571 endpoints)
    setup WNS -0.8 ps, TNS -0.8 ps; hold WNS 20.0 ps, TNS 0.0 ps (func, global-route parasitics, the repaired nets estimated from the placement, worst of SS and FF)
    bvh_sort 5_1_grt: 520.49 s, 4928736 KB

The repaired figures count the changed nets from the placement, so they are optimistic. The detailed-route stage's
fresh route (top-route-2) read setup -109.1 ps (TNS -4,841.3 ps) and hold -25.3 ps (TNS -868.4 ps), with 813 units
of overflow. The worst paths are in the lane allocator, from ``variant[38]`` and ``head[449]`` to the variant and fit
registers. The next fix is the ECO stage on the routed top, against extracted parasitics.
