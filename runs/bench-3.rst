bench-3: bench, mutants, coverage and the four-state run after the timing changes
===================================================================================

Commands, at commit 4c944ac (slice gate enables of 7722f7b, top changes of 4c944ac, bench of c193579):
``make bench``, ``make xsim``, and ``signoff run signoff/bvh_sort.toml --only mutants -j 2`` (run mutants-2, 1,770 s).
Coverage is from ``signoff run signoff/bvh_sort.toml --only coverage -j 2`` (run coverage-2, 221 s) at commit
d991f82, which has the same RTL and bench.

Bench
-----

All 11 runs pass. The sphere's worst pass is still exactly the limit::

    FIGURE pass_cycles 640
    FIGURE torus_pass_cycles 619
    FIGURE shuffled_pass_cycles 636

The workload run now fails when that figure exceeds 640. Together the runs took 30.8 s of CPU (counts 4.8 s, the
longest). The allocator's new grant logic was also run beside the old one in a scratch copy of the top over all 11
runs, and the grants matched in every cycle outside reset. That comparison is not part of the bench.

Mutants
-------

26 of 30 caught (86.7%, bar 85%), 19 of 20 in control logic. The survivors, with the reasons found by probing them:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test fails
   * - ``offset_table.sv:180``, the busy term ``sorted_valid != 0`` stuck at 0
     - a pass ends on the count of delivered entries, which comes after the offset table has emptied
   * - ``reset_sync.sv:11``, the core's copy of the APB reset never reset
     - the APB reset reaches the core a cycle later, and the specification allows both outcomes of an APB reset
       during a START
   * - ``lane_allocator.sv:79``, bit 0 of ``need + 1`` inverted in one ``fit_two_next`` instance
     - timing only; the write queues peak at 6 of 8 entries, so one wrong grant cannot overflow one. The same
       miscount in every instance is caught (bank_pile case)
   * - ``lane_allocator.sv:546``, a reset-value bit of ``applied_one``
     - loses one credit until the next pass begins; no bound in the specification is broken by it
   * - ``bvh_sort.sv:598``, a slice's histogram gate enable stuck at 1 (control draw)
     - a gate held open only costs power

These are weaknesses of the bench, not of the design, and are listed here rather than removed.

Four-state run
--------------

``make xsim`` (Icarus 13) passes: after both resets, 3,000 clk cycles with a 7-entry build, no unknown on
``l2_arvalid``, ``l2_rready``, ``emit_valid``, ``apb_pready`` or ``apb_pslverr``, and known address and lane fields
while valid. Icarus cannot index the RTL's multi-dimensional packed arrays, so the script simulates Yosys's flat
translation of the RTL, in which if and case become multiplexers. With the reset of ``emit_valid`` removed from a
copy of the RTL, the run fails with emit_valid unknown at 200.7 ns.

Coverage
--------

coverage-2 (commit d991f82): 100% of lines and 99.8% of branches, with one exclusion (build_control's unreachable ``default``, its reason in the configuration). An earlier run at commit c96cd57 found the
slice, tested where it stands, at 100% of both; it was not repeated on the slice's configuration. The one branch not reached is the saturating else of the pass timer, which needs about
61 us of stall.
