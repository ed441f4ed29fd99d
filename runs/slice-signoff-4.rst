slice-signoff-4: the sign-off command's timing, clock and electrical checks on the slice's incremental round
==========================================================================================================

Command, in the worktree and build folder of slice-eco-5 at commit e054dcf, after ``make FLOW_THREADS=12
sort_slice-final`` and ``make FLOW_THREADS=4 sort_slice-gds sort_slice-views`` on the round's route:
``signoff run signoff/sort_slice.toml --only slack,clocks,electrical -j 8 --out build/signoff-quick/sort_slice``
(its own output folder). The other checks were not run, so the verdict is partial by design; the tool printed FAIL
because two pending rows had nothing left under them::

    FAIL  electrical   13 of 14 items passed, 168 s
            fail pending/*: nothing fails under the pending row sort_slice:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 169 s
            fail pending/*: nothing fails under the pending row sort_slice:slack: remove the row
    OPEN  clocks       9 of 10 items passed, 531 s
            fail port_skew/func/SS/clk: 0.050181 ns (at most 0.046875), in_entry_q[191]$_DFF_P_/CLK at 0.4051, mean 0.3549; 26 of 699 port registers over
    SIGNOFF FAIL sort_slice (not signed off): 0 passed; failed: slack, electrical; open: clocks; not run: ...

Items read from its report.json:

.. list-table::
   :header-rows: 1

   * - check
     - slice-signoff-3 (the route)
     - slice-signoff-4 (the incremental round)
   * - slack
     - setup -90.0 ps at SS on 27 endpoints, output setup -22.2 ps on 3 ports; hold met
     - every item met: output setup +3.2 ps at SS (``out_entry[65]``), setup +9.6 ps at SS
       (``release_slot[7]`` to ``out_entry[131]``), hold +7.3 ps at FF, +35.4 ps at SS
   * - electrical
     - 22 pins over 320 ps at SS, worst 370.2 ps
     - 0 pins over; worst slew 287.7 ps at SS, worst load 17.6 fF against 23.0 fF
   * - clocks
     - clock pin slew 62.8 ps at TT on 8 register clock pins; port registers within 5% of their mean
     - clock pin slew 49.4 ps at TT, 0 of 16,023 over; port skew 50.2 ps at SS against 46.9 ps on 26 of 699 port
       registers (``in_entry_q[191]`` at 405.1 ps, mean 354.9 ps); 44.9 ps at TT, within the limit

The sign-off slack check reads the output port ``out_entry[65]`` at +3.2 ps, where the final stage's own report read
-6.4 ps on the same path (slice-eco-5): the two time the output against different external budgets. Which is right
for the top is decided by the top's own timing on the slice's views, which has not been run on these views.

The port skew at SS is new on this layout. Whether the round moved the port registers' clocks or the group's mean,
or whether the sign-off run on the route (slice-signoff-3) read near the limit already, was not read: slice-signoff-3
recorded only that the port registers were within 5%.

The pending rows for slack and electrical are removed, and the clocks row now names the port skew. Not run on this
layout: a full sign-off run, the own checks (clock groups, scan shift, targets), the top on the slice's new views.
