slice-route-3: global and detailed route of the raised-spine slice, final database
================================================================================

Commands: ``make FLOW_THREADS=8 sort_slice-grt`` on slice-cts-3, ``make FLOW_THREADS=10 sort_slice-route``, then
``make FLOW_THREADS=8 sort_slice-final sort_slice-gds sort_slice-views`` and ``make clock-groups-sort_slice``, at
commit 005e778 (the final stage after 5c9fca2, whose first try stopped on the clash of a flow variable with the SDC's
view-session flag).

Global route
------------

The layer adjustments are now 0.50 on M2, 0.35 on M3, 0.25 on M4 and 0.15 above, where slice-route-2 had 0.25
everywhere and left M5 and M6 at 12% and 20%. The router cleared overflow after two extra iterations (70 s)::

    Layer    Resource   Demand   Usage (%)   Total Overflow
    M2         575319   256420      44.57%        0
    M3         998462   376292      37.69%        0
    M4         922240   378106      41.00%        0
    M5        1095648   165288      15.09%        0
    M6         798838   213741      26.76%        0
    Total wire length 965,604 um

The repair keeps margins for what routing lost in slice-route-2 (setup 15 ps, hold 20 ps, slew 15 ps). It took
1,528 s and added 3,427 hold buffers, and left setup -8.0 ps (TNS -18.4 ps) and hold +14.4 ps, worst of SS and FF.
The worst setup paths run from the input ``in_valid[1]`` to ``push_valid_q``.

Detailed route
--------------

On 10 threads, beside the top's placement and clock tree on 5:

.. list-table::
   :header-rows: 1

   * - pass
     - slice-route-2: violations, elapsed
     - slice-route-3: violations, elapsed
   * - 0
     - 37,410, 45 min
     - 29,968, 22 min
   * - 1
     - 7,176, 60 min
     - 5,329, 30 min
   * - 2
     - 6,026, 47 min
     - 3,869, 17 min
   * - 3
     - 271, 27 min
     - 99, 8 min
   * - 4 to 7
     - 11, 3, 3, 0; 12 min
     - 8, 4, 4, 0; 4 min
   * - whole stage
     - 3 h 22 min of routing, 34 GB
     - 1 h 21 min of routing (5,072 s with set-up), 33.4 GB peak

The route ended with no violation, 805,645 um of wire and 978,068 vias. ``check_antennas`` found no net or pin
violation.

Final database
--------------

Fill, extraction and the final timing took 119 s, the GDS and the three views (one corner a session, 44 to 52 s each)
a few minutes. With the extracted parasitics, worst of SS and FF in func mode::

    setup WNS -90.0 ps, TNS -584.9 ps; hold WNS 7.2 ps, TNS 0.0 ps

Setup lost 82 ps against the global route on one group of paths, from the queue store's ``release_slot[9]`` to the
``out_entry`` registers (-90.0 ps at ``out_entry[139]``). The routed path has a buffer tree of 36, 28 and 51 loads on
``release_slot[9]`` and ends on an OR4x1 that drives 31.4 fF with a 350 ps edge, over the slew limit::

     87.0  632.5 ^ place12197/Y (BUFx5_ASAP7_75t_R)       fanout 36
    193.1 1007.4 ^ place12194/Y (BUFx6f_ASAP7_75t_R)      fanout 51
    128.3 1295.0 ^ _080756_/Y (OR4x1_ASAP7_75t_SL)        31.4 fF, slew 350.2
     -90.0   slack (VIOLATED)

Hold came out 7 ps short of the global route's figure, against 21 ps lost in slice-route-2. These are the ECO stage's
work (slice-eco-2).

Clock groups, own script on the final database (reports in runs/reports)::

    group                       pins       min    median       max      skew
    port_registers  (SS)         691     431.5     443.5     481.3      49.8
    sram_clock_pins (SS)          16     450.7     465.7     477.0      26.3
    gated_flops     (SS)       10880     373.4     429.9     477.8     104.4
    other_flops     (SS)        4452     420.0     437.8     483.1      63.1
    port_registers  (FF)         691     230.0     239.0     273.0      43.0

The port registers now lie within about 37 ps of their mean at SS and 34 ps at FF, where slice-signoff-1 read
97.0 ps. Whether sign-off's clock check passes, with its own definition of port registers and the clock-pin slew, is
for the sign-off run.
