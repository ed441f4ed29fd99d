model-1: queue sizes and allocator order
========================================

Commands: ``make -f mk/model.mk pass-cycles`` (16 s) and ``make model`` (93 s on 4 threads), at commit e509eb2.

The cycle model of the scatter path was run with the RTL's latencies on the sphere, the torus and the shuffled
sphere, 30-bit keys, 64 bins. Plain round-robin allocation missed the pass budget, so the allocator now serves a
queue that can give two entries ahead of one that can give one.

.. list-table::
   :header-rows: 1

   * - queue store per slice, write queue and credits, allocator
     - sphere worst pass
     - torus worst pass
     - fill, worst
   * - four queues of 4, 4 and 4, round robin
     - 2232
     - 2192
     - 2214
   * - shared 32, 8 and 8, round robin
     - 649
     - 603
     - 644
   * - shared 32, 8 and 8, pairs first
     - 601
     - 570
     - 596

Four queues of 4 are far worse than the review's figure because the read path keeps 8 entries in flight, which
they cannot cover. The turnaround is 19 cycles at ``DIGIT_BITS`` 5, 6 and 7, but 5 and 7 give 701 and 734 cycles a
pass on the sphere, since their digits do not line up with the 3-bit Morton groups, so 6 stays.

The l2_read model (2 IDs, bursts of up to 2 beats) explored 33,348 states with no error and proved liveness. The
allocator model (2 slices of 2 banks, 3 entries a slice) explored 438,744 states in 51 s with no error; its full
liveness proof ran past five minutes and was replaced by a bound of 41 cycles on every pass, which is tight (40
fails). Variants with single rules broken each gave a counterexample, and each is a testbench case or assertion
(see the design review table).
