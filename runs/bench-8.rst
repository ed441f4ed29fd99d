bench-8: the build-end status crossing, tested and mended
=========================================================

Three scenarios were added to the bench (commit 2b22840), written from the specification's Resets and Crossings
sections and the interface's Requests that meet and Starting a build:

* ``core_reset``: 22 builds of 1 to 40 entries, each cut by ``rst_n`` 16 to 26 clk cycles after the edge that takes
  its ``emit_last``, held for 60 ns. Once CORE_RESET reads 0, STATUS must read DONE only, and the six bounds and
  PASS_CYCLES must be that build's.
* ``apb``: five builds of 1 to 12 entries with STATUS read back to back (one read every second apb_clk cycle) from
  START on. No read may show BUSY 0 before one shows DONE, and one read at least must show BUSY and DONE together.
* ``apb_reset``: eight builds whose last beat waits for ``emit_ready``, with ``apb_rst_n`` falling 45 ns before
  ``emit_ready`` rises and rising 14 to 21 clk cycles after it, so that the build ends inside the APB reset. The
  STATUS read that follows at once lands about 42 clk cycles after the last beat, before busy can have crossed, and
  must show BUSY.

Commands: ``make bench`` with its own build folder, once on commit 2b22840 (the new bench on the RTL at 1823553) and
once on commit 27feaa5 (the mended RTL); ``make xsim`` on 27feaa5; ``signoff run signoff/bvh_sort.toml --only
lock,design,bench,mutants -j 2`` on 27feaa5 with the bench plan's changes, on a machine busy with the slice's global
route and detailed route and the top's placement.

Before the mend
---------------

The three runs fail and the other eight pass::

    core_reset: FAIL (cpu 6.384 s)
    BENCH FAIL core_reset @33418.300 ns: n1, rst_n 16 cycles after its last beat: STATUS 00000000 once CORE_RESET reads 0, expected DONE only
    BENCH FAIL core_reset @33598.300 ns: n1, rst_n 16 cycles after its last beat: 6 of 6 bounds are not this build's, bound 0 reads 3ee29380, expected 4079828c
    rst_n after a build's end: 22 of 22 builds failed their status read-back
    apb: FAIL (cpu 2.199 s)
    BENCH FAIL apb @14608.300 ns: n1: no STATUS read showed BUSY with DONE, the first with DONE read 00000002 at 14588.3 ns
    apb_reset: FAIL (cpu 3.080 s)
    BENCH FAIL apb_reset @21278.300 ns: infinities, apb_rst_n released 14 cycles after emit_ready: STATUS 00000000 read from 41.7 cycles after the last beat, BUSY 0 before 52.4

Every build of each scenario failed: 22 of 22, 5 of 5 and 8 of 8.

Cause
-----

The status toggle, ERROR and PASS_CYCLES were cleared by the core reset alone in build_control, and the bounds in
bounds_tree, while the APB side followed the toggle without capturing for as long as the core was held. A core
reset that fell between the toggle and its capture, about three apb_clk cycles later, therefore lost the build's
status. Busy fell on the clk edge where the toggle flipped, and the two cross on separate bits of the APB side's
synchronizer, so nothing kept BUSY from reading 0 before DONE read 1.

The mend (commit 27feaa5) clears the toggle and its values only when both resets meet (``rst_both_n``), lets the
APB side capture while the core alone is in reset, and has it follow the toggle without capturing from an APB reset
seen during a core reset until three apb_clk cycles after CORE_RESET falls. The core lowers busy 32 clk cycles after
the toggle.

After the mend
--------------

All eleven runs pass, with the figures of bench-3 to bench-7::

    workload: pass (cpu 3.255 s)       axi: pass (cpu 2.229 s)          apb: pass (cpu 2.411 s)
    keys63: pass (cpu 3.129 s)         errors: pass (cpu 1.179 s)       special: pass (cpu 1.403 s)
    counts: pass (cpu 6.431 s)         core_reset: pass (cpu 5.721 s)   resets_random: pass (cpu 2.961 s)
    backpressure: pass (cpu 1.692 s)   apb_reset: pass (cpu 2.307 s)
    FIGURE pass_cycles 640
    FIGURE torus_pass_cycles 619
    FIGURE shuffled_pass_cycles 636
    XSIM 3000 clk cycles checked, 8 L2 beats, 7 entries out, STATUS 00000002, 0 unknowns
    XSIM PASS

Together the eleven runs took 32.7 s of CPU against the 40 s allowed, on the busy machine. The sign-off command's
function checks::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 1811 s

Mutants
-------

The draw follows the RTL's text, so the changed RTL drew a different set of 50. Caught: 26 of 30 (one of them by a
hang) and 18 of 20 in control logic, against 27 of 30 and 19 of 20 before. The survivors:

* 8, 22 and 28 (all) and 90 (control) are the survivors of bench-4 and bench-5, for the reasons given there.
* 27 (all) drops the credit's decrement in a cycle where a bank returns a credit and both entries of a pair are
  granted into it (``credit_return[d][b] && take_first`` in lane_allocator). The credit then reads one too many, like
  draw 28's, and the bench sees a credit spent twice only if a write queue takes a ninth entry (Bank credits in the
  bench plan). No test catches it yet.
* 95 (control) drops the busy tail's clear when the core takes a request. The tail runs only in the 32 cycles after
  a build's end, while the core's busy is 1, and the APB side accepts no START while it sees busy. A request can
  therefore never be taken while the tail runs, and the mutant changes no output. This was reasoned from the RTL and
  not proved.
