slice-eco-6: the slice's clock root net routed again after its incremental ECO round
=====================================================================================

Commit 6581b6d (the stage flow/eco_route_clock_root.tcl, 5_5_clock, which the slice's final stage now reads). In the
build folder of slice-eco-5, whose incremental round (5_4_eco) left the clock root net ``clk`` open
(slice-signoff-5): ``make FLOW_THREADS=10 sort_slice-eco-clock-root``. Make found every earlier stage up to date and
ran this stage alone.

The stage takes the wire off each net on a clock port and lets the detailed router lay it again, every other wire
kept. At the slice that is one net::

    clock root net clk: 2 instance pins, 1 ports, a wire of 179 entries taken off, guides kept
    clock root net clk: a wire of 201 entries after the route

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
     - peak memory
   * - 0
     - 467
     - 16 min 42 s
     - 32.9 GB
   * - 1
     - 456
     - 15 min 34 s
     - 34.0 GB
   * - 2
     - 456
     - 4 min 38 s
     - 34.0 GB
   * - 3
     - 8
     - 4 min 10 s
     - 34.0 GB
   * - 4 (guide tiles)
     - 0
     - 8 s
     - 34.0 GB

The whole stage took 2,658.7 s (44 min) and 34.8 GB, of which 41 min 14 s in the router; check_antennas found no net
or pin violation. The router's first two passes run over the whole die although one net had no wire, so this stage
costs about what the probe of slice-signoff-5 did (40 min 44 s on 12 threads).

Then ``make FLOW_THREADS=10 sort_slice-final sort_slice-gds`` and the slice's views (commit 6581b6d, views written
with no port driver, run slice-views-1). The final stage (flow/finish.tcl, 101.9 s)::

    setup WNS 0.8 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps (func, extracted, worst of SS and FF)

the figures of the probe of slice-signoff-5, against -6.4 ps and +7.3 ps on 5_4_eco (slice-eco-5). Views: 40.8 s
(SS), 34.5 s (TT), 34.6 s (FF), one corner a session. The layout picture doc/images/sort_slice_final.png is this
run's final database.
