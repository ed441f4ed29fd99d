slice-route-2: the slice's global and detailed route
====================================================

Commands: ``make FLOW_THREADS=8 sort_slice-grt`` on slice-cts-2, then ``make FLOW_THREADS=10 sort_slice-route``,
at commit 726283c.

Global route
------------

At the platform's adjustment of 0.25, which overflowed on slice-route-1's placement, the router cleared overflow
after two extra iterations (global route 102 s in all)::

    Layer    Resource   Demand   Usage (%)   Total Overflow
    M2         859343   349571      40.68%        0
    M3        1180839   425096      36.00%        0
    M4         914162   330794      36.19%        0
    M5         962015   111898      11.63%        0
    M6         697100   137977      19.79%        0
    Total wire length 943,922 um, 81,483 nets

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-1
     - slice-route-2
   * - setup WNS / TNS after repair (ps)
     - -31.4 / -92.8
     - -0.8 / -0.8
   * - hold WNS after repair (ps)
     - -14.1
     - +3.0
   * - hold buffers added at global route
     - 1,531 endpoints repaired
     - 971
   * - nets
     - 87,348
     - 81,483

Before repair the worst slacks were -28.7 ps (setup) and -32.1 ps (hold); repair took 498 s. Setup and hold are the
worst of SS and FF with global-route parasitics.

Own checks on the global-route database
---------------------------------------

``make clock-groups-sort_slice`` and ``make targets-sort_slice`` with the global-route database (reports in
runs/reports). Both pass; latency at SS in ps::

    group                       pins       min    median       max      skew
    port_registers               691     417.8     449.1     524.8     107.0
    sram_clock_pins               16     475.9     539.1     671.8     195.9
    gated_flops                10880     462.6     540.7     619.2     156.6
    other_flops                 4452     415.9     438.6     562.6     146.7

The port registers still spread over 107 ps against sign-off's 30 ps (or 5% of the period) about their mean, so the
sign-off clock check will fail on this tree. Utilization is 49.2% with 82,510 cells, inside the check's 4 points of the
planned 46%, and SLVT 10.1%.

Detailed route
--------------

On 10 threads, sharing the machine with a placement of the top, two mutation runs and a CI run, the router's
passes left these violations (peak memory 33 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed
   * - 0 (slice-route-1: 100,034 after 70 min)
     - 37,410
     - 45 min
   * - 1
     - 7,176
     - 60 min
   * - 2
     - 6,026
     - 47 min
   * - 3
     - 271
     - 27 min
   * - 4
     - 11
     - 10 min
   * - 5 and 6
     - 3
     - under 1 min each
   * - 7 (stubborn tiles)
     - 0
     - 12 min

After pass 3 the 271 were mostly end-of-line keep-out, spacing and shorts on M2 and M3. The stage took 3 h 22 min of
routing (31 h of CPU, 12,572 s with its set-up, 34 GB peak) and ended with no violation, 787,422 um of wire and
1,006,004 vias; ``check_antennas`` found no net or pin violation. Spreading the placement and halving the hold
buffers took the first pass from 100,034 violations to 37,410.

Final database and GDS
----------------------

``make FLOW_THREADS=12 sort_slice-final sort_slice-gds``. Two faults of the stages showed on their first use and were
fixed: the filler step named only RVT fillers, so the placer stopped beside SLVT cells (DPL-0050), and the GDS step
passed the empty-macro pattern as a script variable where the stream script reads the environment, and wrote to a name
without a GDS extension. Fill took 20 s, extraction 90 s. The GDS holds the cells' layout and empty SRAM macros
(132 MB). Timing with the extracted parasitics, worst of SS and FF in func mode::

    setup WNS -23.0 ps, TNS -200.4 ps; hold WNS -17.8 ps, TNS -3,738.4 ps

    Startpoint: u_scatter_queues.release_slot[3]$_SDFF_PN0_
    Endpoint: out_entry[49]$_DFF_P_                     -23.0   slack (VIOLATED)
    Startpoint: u_scatter_queues.write_word[11]$_DFF_P_
    Endpoint: u_scatter_queues.g_slot[17].word[11]$_DFF_P_  -17.8   slack (VIOLATED)

Setup lost 22 ps and hold 21 ps against the global route's estimate. These are the misses for the ECO stage on the
routed database, which is not written yet. No sign-off run of the slice finished within the session.
