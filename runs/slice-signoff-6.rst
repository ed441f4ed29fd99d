slice-signoff-6: full sign-off of the slice with its clock root net routed again
================================================================================

Command, in the worktree and build folder of slice-eco-6, at commit 6581b6d with the routing, lvs and parasitics rows
of slice-signoff-5 taken out of signoff/pending: ``signoff run signoff/sort_slice.toml -j 5 --record`` (26 min 28 s),
beside the top's global route and detailed route.

Verdict::

    SIGNOFF FAIL sort_slice (not signed off): 25 passed; failed: clocks; open: size; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

The one failure is the pending row of the clocks check, which no longer has anything under it::

    FAIL  clocks       10 of 11 items passed, 580 s
            fail pending/*: nothing fails under the pending row sort_slice:clocks: remove the row

Its items (from the run's report)::

    port_skew/func/SS/clk  pass  0.045664 ns (at most 0.046875), in_entry_q[191]$_DFF_P_/CLK at 0.4503, mean 0.4046; 0 of 699 port registers over
    port_skew/func/TT/clk  pass  0.040511 ns, in_entry_q[191] at 0.3261, mean 0.2856
    port_skew/func/FF/clk  pass  0.036243 ns, in_entry_q[191] at 0.2551, mean 0.2188
    slew/func/TT           pass  49.373 ps (at most 60), u_scatter_queues.g_slot[31].word[61]$_DFF_P_/CLK; 0 of 16023 pins over

In slice-signoff-4 the same register read 405.1 ps against a mean of 354.9 ps (50.2 ps, over): the root net was open
there, and its partial parasitics gave the whole tree about 50 ps less insertion. With ``clk`` routed in full, every
port register's clock is some 45 to 50 ps later and the spread narrower.

routing, lvs and parasitics pass (no open net), and so do slack (setup +4.4 ps, hold +7.3 ps in runs/signoff.csv of
this run), electrical, drc, ir, power (105.3 mW), gatesim, mutants and coverage. Size stays open (66,175 cells
against 66,000).

Next: the clocks row taken out as well, and the full run again (slice-signoff-7).
