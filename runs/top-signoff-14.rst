top-signoff-14: full sign-off of the top with its pending rows as they now stand
=================================================================================

Command, in the worktree and build folder of top-eco-9 at commit 69a1c8b (the flow files of 815ca1a, the pending
rows of f853b11; RTL at commit 27feaa5): ``signoff run signoff/bvh_sort.toml -j 14``, without ``--record``, so that
the record check compares this run's figures with runs/signoff.csv as written by top-signoff-12 (2,933.2 s, 20.4 GB
peak; drc ended 2,909 s in, on 490 of the die's 2,450 windows). The slice's sign-off report read by the levels check
is that of slice-signoff-9.

Verdict::

    SIGNOFF OPEN bvh_sort (not signed off): 28 passed; open: size, levels; not applicable: frozen, antenna, rebuilt,
    faults

Passing: lock, design, placement, structure, grid, bench, crossings, equiv, coverage, gatesim, macros, electrical,
parasitics, slack (42 of 42), corners, power, mutants, exceptions, clocks, constrained, sdc, ir, rtl, lvs, routing,
drc, goals and record (20 of 20 figures as recorded). Open: size (89,811 cells against 54,000, on its pending row) and
levels (the slice's report says OPEN, on size). The figures it printed equal top-signoff-12's: setup slack +10.0 ps,
hold +6.7 ps, 455.67 mW, wire 917,407 um, 53,576 timed endpoints.
