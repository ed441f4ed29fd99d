bench-2: one register less on the slice's read path
===================================================

Command: ``make bench`` at commit d99ddf5, Verilator 5.046, 11 runs, all passing.

bench-1 left the sphere's worst pass at 642 cycles. A copy of the cycle model set to the RTL's latencies showed that
the slice's read issue to queue store latency (7 cycles, against the 4 of the model's defaults) costs about 5
cycles a pass for each cycle, so the bank request register was removed: the sequencer's issue register now drives
the macros, with a kept copy of the address per bank. Every bank still returns data 3 cycles after its request.

.. list-table::
   :header-rows: 1

   * - figure
     - bench-1 (af83a7e)
     - bench-2 (d99ddf5)
   * - sphere, worst pass
     - 642
     - 640
   * - torus, worst pass
     - 618
     - 619
   * - shuffled sphere, worst pass
     - 645
     - 636

The limit of 640 is met with no margin. The same commit splits the read sequencer's lane select into 12 kept
copies, each driving 16 bits of the lane mux, against the five buffer levels seen in slice-place-1. Its effect on
placement is measured in the next slice placement.
