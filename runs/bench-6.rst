bench-6: the slice's survivors 14 and 105
=========================================

The slice's mutant check draws its mutants from the slice's modules and runs them in the top's bench, where the slice
stands four times. Two survive it, as run slice-signoff-1 reported::

    note: survivor 14 (all): rtl/scatter_queues.sv:201: 'free_count != (SLOT_BITS + 1)'(QUEUE_SLOTS)' stuck at 0 in '(free_count != (SLOT_BITS + 1)'(QUEUE_SLOTS)) || (deq_valid != '0)', in the logic of u_scatter_queues.busy
    note: survivor 105 (control): rtl/offset_table.sv:155: u_offset_table.drain_mode stuck at 0 as the condition of 'drain_index <= drain_index + LOCAL_POS_BITS'(stage_valid[0]) + LOCAL_POS_BITS'(stage_valid[1]);', in the logic of u_offset_table.drain_index

Neither changes anything at the top's ports, so no test or checker was added. The reasons and the runs behind them
follow.

Commands
--------

At commit e149adc, with the RTL unchanged since 1823553 and the bench unchanged since bench-5:

* ``nice -n 19 make bench BENCH_JOBS=2``: all 11 runs pass in 20.5 s of CPU (counts 4.0 s, the longest).
* The bench built by hand from a scratch copy of rtl/, tb/ and tests/ outside the repository, with the options of
  mk/bench.mk and two Verilator jobs. Each mutant was written into the copy's RTL and switched on by a plusarg
  (``+mutant_14``, ``+mutant_105``). The copy's testbench also writes every change of the L2, emit and APB outputs to
  a trace file with its clk cycle, and reads signals inside the top for the counts below. The bench itself may not
  do either.
* On that copy, the 11 runs on the RTL and on each mutant, again with ``+verilator+seed+1 +verilator+rand+reset+1``,
  and ``counts``, ``backpressure``, ``core_reset``, ``resets_random``, ``special`` and ``errors`` at ``+seed=2`` and
  ``+seed=3``. All 102 runs pass, 34 on each of the RTL and the two mutants.
* ``nice -n 19 signoff run signoff/bvh_sort.toml --only bench -j 2`` with ``--out`` on a folder outside the
  repository (55 s)::

    PASS  bench        15 of 15 items passed, 54 s
    figures: bench_pass_cycles=640 bench_torus_pass_cycles=619 bench_shuffled_pass_cycles=636 bench_bounds_cycles_in_order=524 bench_bounds_cycles_interleaved=512

For every run and every seed, the trace with a mutant on is the same file as the trace of the RTL, byte for byte. To
see that a change of one cycle shows in the trace, the copy's ``build_control`` was also made to wait five settle
cycles instead of four. The ``workload`` trace then first differs at cycle 10,213 (an emit beat), and the run fails::

    BENCH FAIL workload @11878.300 ns: sphere30: PASS_CYCLES 641, over the 640 cycles a pass may take

Survivor 14
-----------

The store term keeps a slice busy while its queue store holds an entry that no grant has taken yet. Without it, the
slice's busy rests on the read sequencer, the offset table, the dequeue stage, the banks, the inputs and the
histogram. In bench-6 the store term was the only busy source in 1,494 cycles of the 11 runs at seed 1 (704 in SORT,
790 in DRAIN, none in a load), so the mutant does lower the slice's ``busy`` port.

Only ``build_control`` reads the slices' busy, and only at three points. These are the end of the load, the end of a
sort pass, and the end of an aborted load after 64 quiet cycles. Nothing enters the store during a load, because the
read sequencer starts only on a SORT or DRAIN pass. A sort pass is judged only once every entry of the pass has been
counted at the crossbar and four settle cycles have passed. The last entry leaves its store 9 cycles before that
read, through a fixed chain of registers (dequeue, the slice's output register, the top's boundary register, the
crossbar, the delivered count, the settle count), and busy takes 2 registers to arrive. No stimulus shortens that
chain. The drain ends on the emit stage's last beat and never reads busy. In the same runs ``build_control`` read the
busy flags 779 times, and every time all four were 0 and every store was empty. The interface document (Slice ports)
counts a non-empty store as busy, so the change shows at the slice's own port. The bench may not look inside the
top, so only the top's ports count, and there it changes nothing.

Survivor 105
------------

In DRAIN, ``drain_index`` counts the entries a slice reads and gives each one its local index as its position. With the
mutant the index stays 0, so lane 0 gets position 0 and lane 1 position 0 or 1. The position then does two things. Its
bits 11 and 10 pick the entry's queue, and they are 0 for any 10-bit local index, so every drained entry joins queue 0
with and without the mutant and leaves in the same order. The position also travels with the entry to ``out_pos``. At
the top, ``out_pos`` goes only to the crossbar, which routes in SORT alone, and ``enq_dest`` counts only with
``enq_valid``, which the slice holds at 0 outside SORT. The emit stage packs drained entries in grant order and reads no
position. In the 11 runs at seed 1 of bench-6 the slices drained 52,569 entries, all into queue 0, with no ``enq_valid``
and no crossbar traffic in DRAIN. Their ``out_pos`` ran from 0 to 1023 on the RTL and from 0 to 1 with the mutant, and
the traces were equal.

.. list-table::
   :header-rows: 1

   * - survivor
     - on the RTL (bench-6)
     - with the mutant (bench-6)
     - why no test fails
   * - 14, store term of the queues' ``busy`` stuck at 0
     - 34 runs pass; store term alone in 1,494 cycles; 779 busy reads, all with the slices idle and the stores
       empty
     - 34 runs pass, traces equal
     - the store is empty 9 cycles before any read of busy, and a load never fills it
   * - 105, ``drain_mode`` stuck at 0 as the enable of ``drain_index``
     - 34 runs pass; 52,569 drained entries, all in queue 0, ``out_pos`` 0 to 1023
     - 34 runs pass, traces equal, ``out_pos`` 0 to 1
     - the top reads no slice position in DRAIN

A weakness turned up on the way. The interface document (Slice ports) gives ``out_pos`` in DRAIN as slice x 1024 plus
the local index. Every slice gives the local index alone (slices 1 to 3 gave 0 to 1023 in ``workload``), and the drain
depends on it, because a DRAIN grant names queue 0 and the queue is picked from the position's top two bits. The
document was not changed in this run.

Not checked
-----------

The mutant check was not run again, on either level. The bench and the RTL are unchanged, so its draw would be the
same, but no run shows that. Nothing here is a proof for every stimulus. The reasoning above rests on the RTL as read,
and the probes saw only the stimulus of the 102 scratch runs. In DRAIN the slices' ``enq_dest`` also reaches the
allocator's push registers while no entry is pushed, and the mutant changes those values. Those registers were not
traced, only the top's outputs. The probe code and the traces exist only in the scratch copy.
