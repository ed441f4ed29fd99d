slice-signoff-8: slack, clocks and electrical on the rebuilt slice
=================================================================

``signoff run signoff/sort_slice.toml --only slack,clocks,electrical -j 5`` on the layout of slice-route-5, in its
worktree (the slice's files as at commit 6581b6d). The other checks were not run in this session::

    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        36 of 36 items passed, 247 s
    PASS  clocks       10 of 10 items passed, 590 s
    figures: period_ns=0.9375 setup_slack_ns=0.004397 hold_slack_ns=0.007295

Setup +4.4 ps (func, SS), hold +7.3 ps (func, FF), port skew 45.7 ps and clock pin slew 49.4 ps: the figures of
slice-signoff-7 on the same layout built on the earlier machine.
