bench-10: what moved bench_bounds_cycles_interleaved from 512 to 559
====================================================================

A probe on a scratch copy of commit 69a1c8b (rtl, tb, tests and make files only), outside the repository and its
build folder: the bench built with ``make -f mk/bench.mk`` into a folder of its own, and only its ``axi`` run
(``+test=axi +period_ns=0.9375``), which prints the figure, run twice:

.. list-table::
   :header-rows: 1

   * - rtl/build_control.sv
     - bounds_cycles_in_order
     - bounds_cycles_interleaved
     - BENCH FAIL lines
   * - ``BUSY_TAIL = 1`` (scratch edit)
     - 524
     - 512
     - 0
   * - ``BUSY_TAIL = 32`` (as committed)
     - 524
     - 559
     - 0

The logs of run bench-8, the same bench (commit 2b22840) on the RTL at commits 1823553 and 27feaa5, read 512 and 559.
So the figure follows the busy tail that commit 27feaa5 added, which holds BUSY for 32 clk cycles after the status
toggle: the bench waits for BUSY to fall before its next build, and the L2 model draws its latencies and return order
from the simulator's random stream as it runs (tb/l2_memory_model.sv), so that a build that starts later meets other
draws. That last step is reasoned from the model's code, not traced draw by draw. The interface sets no limit on the
figure, and the in-order figure (524) does not change. The scratch edit was only for this probe; the RTL is as
committed.
