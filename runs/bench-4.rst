bench-4: the four surviving mutants and a check on both resets
===============================================================

Commands, at commit 07cc72e with the bench changes below (the RTL is unchanged):

* before: ``signoff run signoff/bvh_sort.toml --only mutants -j 4 --out build/mut_base`` (826 s)
* bench: ``signoff run signoff/bvh_sort.toml --only design,bench --out build/bench_check``
* after: ``signoff run signoff/bvh_sort.toml --only mutants -j 4 --out build/mut_new`` (829 s)

The mutant run drew the same 50 mutants both times, because the draw follows the RTL text.

Bench
-----

All 11 runs pass, and together they simulate in 21.4 s of CPU. The figures did not move::

    FIGURE pass_cycles 640
    FIGURE torus_pass_cycles 619
    FIGURE shuffled_pass_cycles 636

The one change is in ``axi_read_checker``. The specification (Resets) has ``l2_arvalid`` and ``l2_rready`` at 0 during
both resets, and counts an overlap of at least four clk cycles as both resets. The checker now fails a run when either
is 1 from the fourth clk cycle of such an overlap on. Before, nothing looked at the L2 port during a reset of both
domains. To see the check fail, a scratch copy of the RTL was given a reset value of 1 for ``l2_rready`` in
``l2_reader``. The old bench passed ``apb_reset`` and ``resets_random`` on that copy, and the new one fails both::

    BENCH FAIL axi @18848.906 ns: ARVALID 0, RREADY 1 in clk cycle 4 of both resets

On the real RTL ``l2_rready`` is 0 from the third edge. The check catches none of the four survivors, for the reason
given under draw 22.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before (build/mut_base)
     - after (build/mut_new)
   * - all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20

The same four survive. Mutants 11 and 16 now hang a run before any run fails, which still counts as caught. We probed
each survivor in a scratch copy of the RTL with the mutant applied by hand, outside the repository. For draws 8, 22
and 90 the copy was built with a variant of the testbench that folds every output (the L2 and emit ports on each clk
edge, the APB port on each apb_clk edge) into a running hash and prints it at the end.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test fails
   * - 8, ``offset_table.sv:180``, the busy term ``sorted_valid != '0`` stuck at 0 in ``u_slice1``
     - ``build_control`` reads the slices' busy only when every entry of the load or pass has been counted at the
       crossbar and four more cycles have passed, and an entry is counted many cycles after it left the offset table.
       The load and an aborted load never feed the table, and the drain ends on the emit stage's count. The output
       hashes equal those of the real RTL in all 11 runs, so nothing in any cycle differs.
   * - 22, ``reset_sync.sv:11``, ``u_apb_reset_core_sync.rst_sync_n`` never reset
     - the core sees an APB reset one clk edge later. With both resets asserted together and 101 beats outstanding,
       ``l2_rready`` falls at the fourth edge instead of the third, which the four-cycle rule above allows. The core
       also ignores a start request one cycle later, and an APB reset during a start handshake may start the build or
       not (interface document, Requests that meet). The hashes differ only in ``apb_reset`` and ``resets_random``,
       the two runs with both resets, and every run passes.
   * - 28, ``lane_allocator.sv:79``, bit 0 of ``need`` inverted before ``+ 1``, in one ``fit_two_next``
     - the instance is queue 12 (slice 3 to slice 0), variant OTHER_ONE, second entry. If the first two entries sit in
       different banks, the second one's bank needs 1 credit instead of 2, and if they share a bank, it needs 4
       instead of 3. In the bench only the grant timing moves. PASS_CYCLES goes from 623 to 614 for n4095 and from
       1,091 to 1,114 for bank_pile, and the other builds of ``counts``, ``workload`` and ``keys63`` are unchanged.
       The looser case can spend the credit kept back for another source's entry. A scratch probe followed the credits
       in 139 pass-0 patterns written to provoke it (one source piling on one bank, slice 3 sending pairs into slice
       0). In 24 of them a bank was overspent, never by more than one credit. No write queue held more than 6 of its 8
       entries in any pattern, and every output was right, so an overflow needs about three overspent credits on one
       bank. The specification sets no exact pass length, so the timing change has no check.
   * - 90, ``bvh_sort.sv:598``, slice 3's histogram gate enable stuck at 1
     - ``hist_data_q`` feeds only the first stage of ``prefix_scan``, whose clock is enabled when all four slices show
       a valid histogram. The four raise it in the same cycle from one ``hist_read``, so at every enabled edge the
       register holds the value taken with valid. The hashes equal those of the real RTL in all 11 runs. The open gate
       costs only power.

Not checked
-----------

The hash testbench, the credit probe and the pattern cases live only in the scratch copies and are not part of the
bench. Draw 28 stays open. A test for it would need a case that overspends three credits on one bank within a pass,
and none of the patterns tried came close.
