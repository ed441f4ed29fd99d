bench-1: first full testbench run on the RTL
============================================

Command: ``make bench`` at commit af83a7e, Verilator 5.046, 11 runs.

All eleven runs pass, in about 25 to 32 s of CPU together. Before this commit the core_reset run failed twice::

    BENCH FAIL axi @1453.594 ns: new read at 8012346600 2 cycles into rst_n
    BENCH FAIL axi @11418.281 ns: new read at 007fffe200 2 cycles into rst_n

The synchronous clear of the L2 reader's active flag comes one edge after ``rst_n`` asserts, so an address could
still be issued in that edge. The issue condition now includes the core reset, and the run passes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pass_cycles (sphere, worst pass)
     - 642 (limit 640, open)
   * - torus worst pass
     - 618
   * - shuffled sphere worst pass
     - 645
   * - n1000 worst pass
     - 545
   * - bounds read, in order
     - 524 cycles

The sphere misses its budget by 2 cycles against 601 in the cycle model. The RTL's latencies around the
allocator are longer than the model's defaults, and the difference has not been traced yet.
