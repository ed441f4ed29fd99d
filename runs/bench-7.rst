bench-7: a search for an input that catches draw 28
====================================================

Draw 28 loosens one credit check in the lane allocator. When slice 3 offers slice 0 a pair whose two entries sit in
different banks, in the cycle after another slice was granted a single entry into slice 0, the second entry's bank
should show 2 credits (its own and a guard for the other slice's entry) and with the mutant shows only 1. If the single
went to that same bank, a credit is spent twice. Runs bench-4 and bench-5 saw at most one credit overspent and no
write queue above 6 of its 8 entries, so no test failed.

We searched for a pass-0 input that overspends enough credits on one bank of slice 0 to overflow its write queue,
and found none. A model of one bank's credit loop, checked against the RTL cycle by cycle, shows what such an input
needs (below). No case or checker was added, and the RTL and the bench are unchanged.

Commands
--------

At commit 3368030, with the RTL unchanged since 1823553 and the bench unchanged since bench-5:

* ``signoff run signoff/bvh_sort.toml --only mutants -j 1 --out build/mut_base`` (3,106 s)
* ``signoff run signoff/bvh_sort.toml --only design,bench -j 1 --out build/bench_check``
* a scratch copy of rtl/, tb/, tests/ and model/ outside the repository, built with the options of mk/bench.mk. Draw
  28 was written by hand into its ``lane_allocator`` and switched on by a plusarg. Its testbench has one more run,
  which builds a single case and stops when pass 1 begins, and it reads the allocator's credit counts and applied
  grants and every bank's write-queue level inside the top. The bench itself may not do either.

The tool's lines::

    PASS  mutants      2 of 2 items passed, 3106 s
    note: survivor 28 (all): rtl/lane_allocator.sv:79: bit 0 of the value after 'need = need + 1;' inverted in 'need + 1', in the logic of u_lane_allocator.fit_two_next (Yosys's $add, pin A, bit 0 of 2)
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 124 s

The mutant run caught 27 of 30 (90%) and 19 of 20 in control logic (95%), with the same survivors as bench-5 (8, 22,
28 and control 90). The 11 bench runs simulate 302 us in 23.3 s of CPU together, on a machine shared with a detailed
route, against the 40 s allowed.

Where the mutant sits
---------------------

The tool builds one mutated netlist and selects a mutant with ``+signoff_mutant=N``. The select bit of draw 28
inverts bit 0 of the 2-bit ``need`` ahead of the add for the second entry's own bank, and the compare it feeds is bit
63 of the 80 bits of ``fit_two``, which is queue 12 (slice 3 to slice 0), variant OTHER_ONE. This confirms the
location that bench-4 gave. As in the netlist, the hand-written copy asks for 1 credit where the pair's banks differ
and for 4 where they match. It gives the same figures in ``counts`` as the tool's own mutated bench run with
``+signoff_mutant=28``:

.. list-table::
   :header-rows: 1

   * - case in ``counts``
     - PASS_CYCLES, RTL
     - PASS_CYCLES, draw 28 (tool's bench and scratch copy)
   * - pair_pile
     - 844
     - 822
   * - bank_pile
     - 1,091
     - 1,114
   * - the other eight builds
     - unchanged
     - unchanged

Search on the RTL
-----------------

Every pattern was a 4,096-entry build on the grid of ``pair_pile``, whose digit 0 can be chosen entry by entry. Slices
0 to 2 pile turns of entries onto single banks of slice 0, and slice 3 sends slice 0 a repeating run of two to four
digits. Three hill climbs changed the pile digits, the number of turns per slice, slice 3's digits and count, the
share and the phase of each slice's entries for slice 0 (as a count of each eight reads, or as an 8-bit mask), the
order within a turn and the start delay. The third sent every entry of slice 0 that it could into slice 0, to fill
slice 0's queue store and stall its reads. Each pattern ran with the mutant, and the score was the most credits
overspent at once on a bank of slice 0, then slice 0's fullest write queue.

.. list-table::
   :header-rows: 1

   * - patterns
     - one credit overspent
     - more than one
     - fullest write queue of slice 0, with the mutant
     - runs that failed
   * - 4,142
     - 237
     - 0
     - 6 of 8
     - 0

On the RTL the same 237 patterns fill no write queue above 6 either. The first two climbs found one overspent credit
within their first 425 patterns and nothing better after (1,077 and 1,495 patterns). The third overspent no credit in
1,570 patterns.

A model of one bank
-------------------

To see whether any input can do better, we wrote a model of one bank of slice 0 and its credits as the allocator
keeps them. An entry reaches the write queue 7 cycles after its grant, the queue retires one entry in each cycle in
which the bank is not read, a retired entry shows in the allocator's count 2 cycles later, and the count stops at 0
and at 8. Replayed with the grants and reads of a traced run, the model gives the allocator's count and the queue
level of all 8 banks in every cycle of pass 0, with no difference, in five traces (``pair_pile`` on the RTL and with
the mutant, and three search patterns with one credit overspent).

We then let the model choose every cycle's grant freely within the allocator's rule. Slice 0 takes up to two entries
a cycle, a grant may use the credits that the previous cycle's grant leaves, and with the mutant a pair after
another slice's single needs only one. A search of every reachable state gives:

.. list-table::
   :header-rows: 1

   * - reads of the bank
     - fullest queue, RTL
     - fullest queue, draw 28
     - most credits overspent at once, draw 28
   * - every fourth cycle
     - 6
     - 8
     - 6
   * - at most one in four cycles, placed freely
     - 6
     - 9 (overflow), first reached in cycle 51
     - 7 within 80 cycles

With the bank read every fourth cycle, as in every traced pattern, the mutant fills a queue to 8 and no further. This
holds for arrival latencies of 6 and 7 cycles with return latencies of 1 to 3, and for 8 with 1. An overspend needs
the bank to return no credit in the two cycles after a one-credit grant, and a bank that holds entries returns a
credit in three cycles of every four, so a credit is overspent only while its queue is empty. The extra entries then
arrive behind the burst that used up the credits, and the queue has drained part of that burst by the time they
land.

The model reaches 9 only when the reads are placed for it. It builds up 4 overspent credits in four single-and-pair
steps over 30 cycles, in which the bank is read twice, 17 cycles apart. Then 12 entries are granted in six
consecutive cycles, and they land while the bank is read on its normal rhythm. In the RTL a bank goes unread for that
long only when slice 0's read sequencer stalls on a full queue store, and the allocator grants whenever a source has
an entry for a bank with credit, so the quiet cycles before the burst also have to come from the input order.

Not checked
-----------

No pattern gave the stalls and quiet cycles that the model asks for, and none was built for them. Whether the third
climb's patterns stalled slice 0's reads was not measured. Draw 28 is not shown to be unreachable at the ports, only
not reached. It stays a survivor, which the bar allows (27 of 30 against 26).

The model covers one bank and is not a proof on the RTL. Its two latencies were measured in one trace and agree with
the five replays. Of the latency pairs tried, the arrival latency of 8 cycles with return latencies of 2 and 3 did not
finish and is missing. The search with freely placed reads was stopped after 80 cycles with the mutant and 100 on
the RTL, so its last column may still grow.

The after run of the mutant check was not made, since nothing in the bench or the RTL changed. The hand-written
mutant, the probes, the model and the search scripts are kept in the scratch folder outside the repository.
