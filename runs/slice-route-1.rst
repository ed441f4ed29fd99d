slice-route-1: the slice's first routing
========================================

Commands: ``make sort_slice-route`` on 8 threads, at commit 519ea24 for global route and its repair (stage
``5_1_grt``), then the detailed route stage (``5_route``), on the clock tree of slice-cts-1.

Global route
------------

At the flow's first layer adjustment of 0.25 the global router still had overflow after 45 extra iterations (three
rounds of 15, about 30 minutes), so that run was stopped. Usage was low everywhere, so the adjustment was lowered to
0.10 (below), and the router then finished in 108 s with no overflow::

    Layer    Resource   Demand   Usage (%)   Total Overflow
    M2        1011050   346318      34.25%        0
    M3        1387964   456254      32.87%        0
    M4        1029471   304965      29.62%        0
    M5        1094790   135432      12.37%        0
    M6         901470   134788      14.95%        0
    Total wire length 953,320 um, 87,348 nets

Before global route, the stage buffered the scan enable (302 buffers in its tree; it drove 16,118 pins from the port
before, see slice-cts-1) and cut the clock pin, placed by its centre on the die edge, back inside the die.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (slice-cts-1)
     - at global route, before repair
     - at global route, after repair
   * - setup WNS (ps)
     - -14.9
     - -111.1
     - -31.4
   * - setup TNS (ps)
     - -57.4
     -
     - -92.8
   * - hold WNS (ps)
     - -94.7
     - -110.0
     - -14.1
   * - hold TNS (ps)
     - -5,174
     -
     - -87.6

Repair at global route fixed 80 setup and 1,531 hold endpoints. Setup and hold are the worst of SS and FF, with
global-route parasitics.

Detailed route
--------------

The first detailed route stopped at once on a deprecated option of ``detailed_route``; the layers now come from
``set_routing_layers``, and detailed route became its own stage starting from the saved global-route database
(commit 519ea24). Its first pass took 70 minutes (9 hours of CPU, 31 GB, on a machine shared with the top's clock
stage and a CI run) and left 100,034 violations, spread over every layer from M2 to M6::

    Viol/Layer       M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl         0      0      0   2061      0   1850      0    414      0
    EOL            4512      0   2690      0   1427      0    529      0    105
    Metal Spacing  2552      0   5966      0   2448      0    865      0    170
    Short         11228    955   6195    153   3921    204   1347     77    350
    eolKeepOut    20653      0   8650      0   8186      0   2816      0    546

The first optimization pass was at 10% after ten minutes, so the stage cannot end within this session, and the slice
has no routed database, GDS or sign-off run yet. A global route that reports no overflow at an adjustment of 0.10,
where 0.25 overflowed, probably hides local congestion that the detailed router then meets. The next run should
read the congestion map at 0.25, find where the overflow sits (the port group at one end of the spine edge carries
692 pins in 80 um), and spread that region before lowering the adjustment.

Own checks on the global-route database
---------------------------------------

``make clock-groups-sort_slice CLOCK_DB=build/sort_slice/5_1_grt.odb`` (42 s a corner) passed; latency in ps at SS,
with wires estimated from the placement (reports in runs/reports)::

    group                       pins       min    median       max      skew
    port_registers               681     420.0     447.6     544.7     124.8
    sram_clock_pins               16     489.1     508.2     573.8      84.6
    gated_flops                10880     476.0     528.6     588.7     112.8
    other_flops                 4452     419.4     441.7     544.8     125.5

The port registers spread over 125 ps, which is more than the sign-off's bound for registers on port paths (5% of the
period or 30 ps about the mean), so that check will fail on this tree.

``make targets-sort_slice TARGETS_DB=build/sort_slice/5_1_grt.odb`` failed on one item: utilization is 50.4% against
the planned 46%, with 89,648 cells (13.8% SLVT), after the 10,364 hold buffers and the scan enable tree. B2 (the first
synthesis with scan over the core) reads 46.2% and passes.
