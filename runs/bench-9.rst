bench-9: a case for draw 27, a credit left high by a pair into a returning bank
===============================================================================

The changed RTL of commit 27feaa5 drew a new survivor in the lane allocator (run bench-8)::

    note: survivor 27 (all): rtl/lane_allocator.sv:385: 'take_first || ((applied_one[s][d] || applied_two[s][d]) && head[s * SLICES + d][0][b])' stuck at 0 in 'credit_return[d][b] && take_first', in the logic of u_lane_allocator.credit_next

In a cycle where a bank returns a credit and both entries of one granted pair go into that bank, the credit must fall
by one. The mutant holds it, so it reads one too high, and unlike draw 28 the error grows with each such pair until
the bank's entries are all written. The term stands once for each destination slice and bank, and the message does
not say which of the 32 copies the mutant changes.

The new case ``pass_pile`` (tests/cases/gen_cases.py, built in ``counts`` after ``pair_pile``, commit f981f86) gives
every one of the five passes the layout that ``bank_pile`` gives pass 0: the digit of each entry in a pass follows the
order that the earlier passes leave, so each slice holds 16 entries of every digit, each digit starts at a multiple of
8, and every source sends runs of 16 entries into one bank of each destination. Each bank takes ten such runs at
different phases of the grant rotation, against two in ``bank_pile``. On the RTL it ends with PASS_CYCLES 1,175.

A scratch copy of the RTL with each of the 32 copies of the term mutated in turn (a plusarg, with probes of the
credits and write-queue levels in that copy only) gave:

.. list-table::
   :header-rows: 1

   * - bench content
     - single-copy mutants caught
   * - ``counts`` before the case
     - 16 of 32
   * - ``counts`` with ``pass_pile``
     - 32 of 32, the first failure in ``pass_pile`` each time
   * - the same layout in pass 0 only
     - 22 of 32

With a mutant the credit of the changed bank ran up to 16 too high and its write queue reached 15 to 17 entries, where
the RTL's fullest queue holds 6 of its 8. The emit checker then reports lost entries::

    BENCH FAIL emit @22690.781 ns: pass_pile entry 1: key 0000000000000003 id 00520812, expected key 0000000000040400 id 00540200
    BENCH FAIL counts: 3121 failed checks

Commands at commit f981f86, on a machine busy with the slice's detailed route: ``signoff run
signoff/bvh_sort.toml --only lock,design,bench,mutants -j 3`` and ``make bench``::

    PASS  bench        15 of 15 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 1197 s
    note: survivor 8 (all) ... survivor 22 (all) ... survivor 28 (all) ... survivor 90 (control) ... survivor 95 (control)

Draw 27 is caught by ``counts``: 27 of 30 (90.0%) and 18 of 20 in control logic (90%). The eleven runs pass, simulate
354 us and took 31.9 s of CPU together (counts 5.7 s), against 40 s allowed. The survivors 8, 22, 28, 90 and 95 stand
as given in bench-4, bench-5 and bench-8.

``signoff run signoff/bvh_sort.toml --only coverage,gatesim -j 3`` at commit 77cbcb7 (the same RTL and bench):
coverage passes with 100% of lines (1,579 of 1,579) and 99.8% of branches (511 of 512), the one branch missed being
the pass timer's saturation in build_control, as before the RTL change. gatesim could not run there, since that
worktree's build folder held no netlist, and it failed for that reason.
