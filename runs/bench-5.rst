bench-5: the four survivors again, and a pair pile into slice 0
===============================================================

Commands, at commit 6aa95fc (the bench changes below on top of fb9b141, with the RTL unchanged since 1823553):

* before: ``signoff run signoff/bvh_sort.toml --only mutants -j 1 --out build/mut_base`` at fb9b141 (2,971 s)
* bench: ``signoff run signoff/bvh_sort.toml --only design,bench -j 1 --out build/bench_check``
* after: ``signoff run signoff/bvh_sort.toml --only mutants -j 2 --out build/mut_new`` (1,480 s)

Both mutant runs drew the same 50 mutants as bench-4, because the draw follows the RTL text.

Bench
-----

All 11 runs pass, and together they simulate 302 us in 14.2 s of CPU. The figures did not move::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 88 s
    figures: bench_pass_cycles=640 bench_torus_pass_cycles=619 bench_shuffled_pass_cycles=636 ...

The one change is a new case, ``pair_pile``, written by ``tests/cases/gen_cases.py`` and built first in the
``counts`` run. Its 4,096 points sit on a small integer grid, so digit 0 of every key can be chosen. Slices 0 to 2
send slice 0 turns of eight entries that each land in a single bank, and slice 3 sends it pairs in neighbouring
banks that step on by one bank with each pair. The second entry of such a pair keeps meeting the bank being piled.
The allocator's two-entry credit check guards exactly this case, in which a pair is granted right after another
slice has taken a bank's last credit. The grant rotation decides which pair meets that credit, and its phase moves
with every earlier build, so the case runs first. On the RTL it ends with PASS_CYCLES 844::

    pair_pile: 4096 entries, pass_cycles 844, ended at 11998.3 ns

To see that the case is checked, a scratch copy of ``pair_pile.sorted.hex`` with the IDs of entries 2,000 and 2,001
(equal keys) swapped was run, and ``counts`` fails::

    BENCH FAIL emit @10657.969 ns: pair_pile entry 2000: key 000000000000001f id 00520750, expected key 000000000000001f id 00520785

No checker was added. The survivors below either change nothing that the specification fixes at the ports, or (28)
change it only after a write queue overflows, which the emit checker already reports.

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

The same four survive, and every other mutant is caught in both runs. The run named as the catching one often
differs, because the second run ran two at a time. Mutants 6, 16 and 24 hung ``special`` in the first run and were
caught by ``apb`` in the second. The tool's lines for the survivors are the same in both runs::

    note: survivor 8 (all): rtl/offset_table.sv:180: 'sorted_valid != '0' stuck at 0, in the logic of u_slice1.u_offset_table.busy
    note: survivor 22 (all): rtl/reset_sync.sv:11: u_apb_reset_core_sync.rst_sync_n is never reset
    note: survivor 28 (all): rtl/lane_allocator.sv:79: bit 0 of the value after 'need = need + 1;' inverted in 'need + 1', in the logic of u_lane_allocator.fit_two_next (Yosys's $add, pin A, bit 0 of 2)
    note: survivor 90 (control): rtl/bvh_sort.sv:598: slice_hist_valid[3] stuck at 1 in 'slice_hist_valid[s] || !core_rst_n', in the logic of g_boundary[3].u_hist_gate.enable

Each survivor was applied by hand to a scratch copy of the RTL outside the repository, switched on by a plusarg,
and 28 at the instance that bench-4 located (queue 12, slice 3 to slice 0, variant OTHER_ONE, second entry). A
scratch copy of the testbench read internal signals to give the figures below, which the testbench itself may not
do. The runs for 8, 22 and 90 were started with the mutant runs' ``+verilator+seed+1 +verilator+rand+reset+1``.
The write-queue levels and grant counts for 28 come from runs without them, because the probes also see the flops'
random values before the first reset. With them, ``pair_pile`` gives the same PASS_CYCLES (844 and 822) and the
same single overspent credit.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test fails
   * - 8, the offset table's busy term ``sorted_valid != '0`` stuck at 0 in ``u_slice1``
     - ``build_control`` reads the slices' busy only once every entry of the load or pass has been counted at the
       crossbar and four more cycles have passed, or 64 quiet cycles into an aborted load. By then no entry is in
       any offset table. The term is also covered in every cycle the bench reaches: in none of the 11 runs was the
       table's output register slice 1's only busy source, so the mutant never lowered the slice's busy. All 11
       runs print the same lines with and without the mutant. The interface document describes the slice's busy,
       but at the top's ports it shows only through the end of a pass, so the specification gives no outcome that
       a test could check.
   * - 22, ``u_apb_reset_core_sync.rst_sync_n`` never reset
     - the core sees ``apb_rst_n`` at the first clk edge after it falls instead of at once. In ``apb_reset`` both
       resets fall at 18,845.8 ns, 0.3 ns before a clk edge. On the RTL ``l2_rready`` reads 1 at the first two
       edges after that and 0 from the third on. With the mutant it reads 1 at the first three and 0 from the
       fourth. The specification (Resets) counts an overlap of four clk cycles as both resets, and the checker asks
       for 0 from the fourth edge of the overlap, so both pass. Alone, ``apb_rst_n`` reaches the core one edge
       later, inside the three clk cycles allowed, and a start request then meets it one cycle later, where the
       interface document (Requests that meet) lets an APB reset during a start handshake start the build or not.
       All 11 runs print the same lines with and without the mutant. We add no test, because no rule separates
       the two.
   * - 28, bit 0 of ``need`` inverted before ``+ 1`` in one ``fit_two_next``
     - when the first two entries of queue 12 sit in different banks, the second one's bank needs 1 credit where 2
       are needed, so after another slice's single grant it can take a credit that is already spent. In
       ``pair_pile`` this happens once. The pair is granted, the allocator's count for slice 0, bank 0 stops at 0
       instead of going to -1 and so stays one credit above the truth, and PASS_CYCLES goes from 844 to 822. The
       fullest write queue of slice 0 holds 6 of its 8 entries, as on the RTL, so nothing is lost and the run
       passes. Note that the count of a bank stops at 8, so
       an overspent credit is forgotten as soon as all of the bank's entries are written, and the mutant overspends
       only when the bank returns no credit for two cycles at a low count, which happens at the start of a pile. In
       58 pass-0 patterns of this kind (piles onto one bank, slice 3 sending pairs into slice 0) run on the scratch
       copy, 2 overspent one credit and none more. In the 35 whose write-queue levels were kept, no queue went past
       6 entries. An overflow needs several credits overspent on one bank at once.
   * - 90, slice 3's histogram gate enable stuck at 1
     - ``hist_data_q`` feeds only the first stage of ``prefix_scan``, which loads when all four slices show a valid
       histogram group. In all 11 runs the four ``hist_valid`` were in every cycle either all 1 or all 0 (546
       cycles with all four in ``counts``, none with some), so at every edge that stage uses, the register holds
       the value taken with valid, as on the RTL. All 11 runs print the same lines with and without the mutant. The
       open gate costs only power.

Not checked
-----------

A bench-side credit scoreboard was not written. The allocator's grants, its credits and the slices' write queues
are inside the top, and the testbench may only drive and watch the ports, so a credit spent twice can be seen only
through a lost entry. The scratch probes that counted overspent credits and write-queue levels exist only in the
scratch copies and are not part of the bench.

``pair_pile`` catches no mutant of this draw. Besides draw 28 it was run on four broader scratch faults of the same
logic, and it failed on none of them: draw 28's change in every queue, the guard left out for the second entry of
every pair, the two entries of a pair checked against their banks' credits separately, and a credit return counted
in a cycle that also grants into that bank. ``bank_pile`` fails on the last two. The case stays in the bench as a
listed miss for draw 28, which stays open with 8, 22 and 90.

The location of draw 28 inside the unrolled ``entries_fit`` was taken from bench-4 and not traced again in the
mutated netlist. The before run used one core instead of two, because the bench work shared the machine with it.
