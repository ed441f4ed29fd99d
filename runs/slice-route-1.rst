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
``set_routing_layers``, and detailed route became its own stage starting from the saved global-route database. Its
first pass ended with 100,034 violations after about 75 minutes, on a machine shared with the top's clock stage
and the CI run. The run was still in its optimization passes at the time of this record, so the slice has no routed
database, GDS or sign-off run yet.
