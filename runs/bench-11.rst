bench-11: the drain's idle cycles against the output stream's figures
=====================================================================

A store level that reads 32 plus the free count, where the RTL has 32 minus it, at the ``level`` output of
rtl/scatter_queues.sv::

    assign level = (SLOT_BITS + 1)'(QUEUE_SLOTS) + free_count;

passed every run of the bench at commit bc747b7. In six bits the changed level reads 0 for an empty store and 64
minus the number of entries otherwise, so 32 or more whenever the store holds an entry. The emit stage grants a slice
when that level covers its grants of the last GRANT_WINDOW cycles plus the new one (rtl/emit_stage.sv), and with the
change it grants whenever the store seemed non-empty six cycles earlier. The scatter queues take a grant only from
entries that are there (``take`` in rtl/scatter_queues.sv). In every build of the bench the store still held the
entries each early grant asked for: no entry was lost, none came out of order, and every check passed. The change shows
only in when the beats come: every drain ran with no idle cycle.

The interface (Output stream) gives those idle cycles for a drain with ``emit_ready`` held at 1. Commit 7d20df6 adds
them to the emit checker, as the testbench plan (Drain idle cycles) describes, and the workload run fails if any of its
three drains goes unjudged. A probe on the RTL at bc747b7 (a print of each drain's gaps on a scratch copy of the
checker) read, for every drain with ``emit_ready`` at 1 in the eleven runs: 27 idle cycles for each 4,096-entry build,
as gaps of 3 after beat 6 and of 6 after beats 509, 1,021, 1,533 and 2,045; 27 for n4095; 9 for n1000; 10 or 11 for
builds of 26 to 33 entries, their gaps of 7 or 8 all in builds whose last slice holds fewer than 34 entries; 9 for the
61- and 64-entry builds; none for 12 entries or fewer.

Each row below is ``make bench`` on a scratch copy of commit 7d20df6 (a worktree of its own, with its own build
folder), with the one edit named; the four ran side by side with a sign-off run of the mutants.

.. list-table::
   :header-rows: 1

   * - scratch edit
     - runs failed
     - first report
   * - none
     - 0 of 11 (103 drains judged, 353.8 us simulated, 38.2 s of CPU)
     - 
   * - the level above, in rtl/scatter_queues.sv
     - 3 of 11: workload, keys63, counts (the nine 4,096-entry builds)
     - ``sphere30: 0 idle cycles in the drain, expected 27: 3 after beat 6 and 6 within the last 8 beats of each slice (gaps:)``
   * - ``GRANT_WINDOW = 10`` in rtl/emit_stage.sv
     - 10 of 11 (all but backpressure)
     - ``sphere30: 240 idle cycles in the drain, more than 29``; also ``10 idle cycles in a row ... more than 8``,
       ``a gap of 10 idle cycles with 1024 entries in the last slice in use`` and the 27-cycle figure; ``n31: 9 idle
       cycles in a row``; ``random0: a gap of 7 idle cycles with 61 entries in the last slice in use``
   * - ``emit_ready`` random at 90% in the workload run (tb/bvh_sort_tb.sv)
     - 1 of 11: workload
     - ``sphere30: drain not judged against the output stream's idle-cycle figures``, for each of the three builds

So each clause of the new check fails once on a bad input. The scratch edits were only for this run; the RTL is as
committed and no RTL changed for the check.

At commit 7d20df6, ``signoff run signoff/bvh_sort.toml --only lock,design,bench,mutants -j 8``::

    PASS  bench        15 of 15 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 667 s
    figures: bench_pass_cycles=640 bench_drain_idle_cycles=27 ...

The drawn survivors are those of run bench-9 (8, 22, 28, control 90 and 95): 27 of 30 and 18 of 20. The mutant drawing
did not draw the level fault above, so the count does not move. ``--only lock,design,bench --record`` on both levels
wrote the new figure ``bench_drain_idle_cycles`` (27) into runs/signoff.csv.
