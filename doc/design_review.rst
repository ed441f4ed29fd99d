BVH key and sort engine: design review
======================================

Before design work the plan was reviewed by reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it, recomputed its budgets and reported only faults they could show. The plan was
then fixed as below. The cycle figures in the first table come from small queue models written for the review, not
from the project's cycle model.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With four 4-entry queues per slice and 4-entry bank write queues, the worst pass took 651 cycles on a 64 x 32
       torus and 703 on the UV sphere. Mesh digits send more than a quarter of the entries to one slice for long
       stretches, and a destination takes only two a cycle.
     - serious
     - One 32-slot store shared by a slice's four queues, and 8-entry write queues, sized on both meshes by the cycle
       model.
     - cycle model's per-pass table on both meshes, ``workload`` (``pass_cycles`` at most 640)
   * - O2
     - The allocator saw only each queue's head bank, so a queue gave one entry a cycle. A build of 1,000 primitives
       all in slice 0 took about 1,000 cycles a pass, and mesh passes reached 858.
     - serious
     - The slice reports each entry's bank as it is queued. The allocator keeps a copy, counts grants in flight
       and grants two entries of one queue a cycle.
     - cycle model with the RTL's loop latency, ``counts`` (1,000 primitives in slice 0 moving two a cycle)
   * - O3
     - With two IDs interleaved, even and odd slots collided in the two single-port buffer macros and the bounds phase
       fell to 1.57 to 1.85 centroids a cycle.
     - minor
     - The bounds tree takes beats straight from the read channel under a total order. The buffer serves only the key
       read.
     - ``axi`` (interleaved IDs, bounds-phase cycles, equal bounds for two return orders)
   * - O4
     - An extra stage on the far banks only brought positions 8k+6 and 8k+7 to the offset table with 8k+8 and 8k+9,
       so an entry could take a lower position than an earlier entry of its digit.
     - serious
     - All banks' return paths have the same latency.
     - ``counts`` (8k+6 and 8k+8 sharing a digit), local-order assertion on the offset table in every run
   * - L1
     - A core reset with 70 beats in flight withdrew a pending ARVALID and forgot the beats. The next build on the same
       IDs took stale beats into new slots.
     - serious
     - A presented address stays valid, outstanding beats are taken and dropped, and the core stays in reset until
       none remain. Only both resets together clear the tracking.
     - ``core_reset`` (at cycle 1,000 of the bounds read and in each cycle of an AR handshake, then a build on another
       array), ``resets_random``, ``l2_read`` model
   * - L2
     - A START during a long core reset stalled PREADY or started a build after release. A core reset between
       acknowledge and its return started a second build. An APB reset alone could send a command with reset data.
     - serious
     - Each domain sees the other's reset through a synchronizer, a START during core reset gets PSLVERR at once, the
       handshake is four-phase, and ``rst_n`` has a minimum length of 60 ns.
     - ``core_reset`` and ``apb_reset`` (a reset in each apb_clk cycle of the handshake, at the minimum length and
       at 10 us), ``apb`` (an access in the first cycle after each reset), ``resets_random``
   * - L3
     - Fixed 16-beat bursts from a base of 0x...0F00 crossed a 4 KB boundary, and a count of 3 read 464 bytes past the
       array.
     - serious
     - ARLEN is the least of 15, the beats left less one and the beats to the 4 KB boundary less one. An odd count's
       last upper centroid is ignored.
     - ``axi`` (protocol checker, DECERR outside the array, N = 1, 3, 31, 33, 4,095 and 4,096 at an aligned base and
       at 0x...0F20)
   * - L4
     - In B0, a valid centroid at the maximum of every axis also got the all-ones key, and the stable sort put a NaN
       entry ahead of it (N = 3 with P0 NaN, P1 at the origin, P2 at (1, 1, 1)).
     - serious (B0)
     - Valid centroids quantize to at most 2^b - 2 on every axis, leaving all ones to inactive primitives.
     - ``special`` (saturation at 2^b - 2), and in the B0 testbench and model that case and 4,096 equal centroids with
       5 NaN in the last five places
   * - L5
     - A build of 3 right after a build of 4 sent position 3 of the earlier build. A core reset under back-pressure
       merged two builds at the emitter.
     - serious
     - Lane-valid and first-beat flags in each lane. A core reset ends the stream without ``emit_last``, and the
       emitter discards the partial build.
     - ``counts`` (1, 3 and 4,095 right after 4,096, counting entries), ``backpressure`` (``emit_ready`` low for 1,000
       cycles, a ``rst_n`` pulse, a new build)
   * - L6
     - The 11th digit of a 63-bit key at 6 bits reads bits 64 and 65, which are X in four-state simulation.
     - minor
     - The key is zero-extended.
     - ``keys63`` in Icarus at ``DIGIT_BITS`` 5, 6 and 7, no X on the histogram index
   * - L7
     - A flop behind a clock gate whose enable was low during reset kept its value (``emit_valid`` stayed 1 through a
       reset under back-pressure).
     - minor
     - A clock gate's enable is forced on during reset.
     - four-state Icarus reset run, ``backpressure``, ``core_reset``
   * - B1
     - With 4-entry queues and 4 credits per bank, first read to last write averaged 644 cycles on random digits and
       reached 646 on a torus, against 604. Read literally, one credit per bank capped a slice at one entry a cycle.
     - serious
     - As O1 and O2, with one credit per write-queue entry.
     - cycle model, first read to last write at most 604 on both meshes
   * - B2
     - A 256 x 102 um slice at 46% left 3,585 um2 for cells. Its 7,232 flops took 2,636 um2, leaving 0.056 um2 for each
       other cell, less than a NAND2xp5.
     - serious
     - The outline follows the flop count, about 276 x 112 um, with a top of about 568 x 284 um and the keep-out moved
       to match. This first cut still leaves only about 0.076 um2 a cell (Specification, Floorplan), so the first
       synthesis sets the outline.
     - area of the first synthesis with scan, floorplan check script, placement area (71,528 cells and 10,655 um2
       of cells at commit af83a7e, so the outline became 320.544 x 133.920 um, and 46.7% after placement, in
       run 2026-12-24 slice-place-1)
   * - B3
     - A clock tree balanced to the slices put the port registers near 435 ps at SS, missing the ``l2_*`` output
       budget by about 190 ps and ``emit_*`` by about 95 ps.
     - serious
     - Port registers at 250 ps or less and slice-facing registers balanced to the slices, with one register stage
       between them in the L2 front end and the emit stage and hold budgeted at FF. The slice's clock pin is at the
       middle of its spine edge.
     - latency at port registers and slice pins after the clock tree (``make clock-groups-LEVEL``, and the check
       in ``make targets-bvh_sort``), sign-off timing at SS and hold at FF, flat timing script (``make flat-timing``).
       Not yet met. With each slice fed by its own buffer chain and the register tree delayed to match (run
       top-cts-3), the slices lie within 15 ps of the registers that face them at SS, and the top's registers are
       clocked near 780 ps. A trial branch for the port registers alone came no earlier than 475 ps and missed setup by
       354 ps at the emit lane gates, whose enables come from the emit stage's later registers, so the emit stage's
       port enable must first move to the early side in the RTL. The targets check has not run on a routed top.
   * - B4
     - Moving 8 offsets a cycle at 128 bins made the turnaround 31 cycles against 24.
     - minor
     - Both transfers move ``BINS``/8 values a cycle, so they take 8 cycles at any width.
     - cycle model and ``workload`` at ``DIGIT_BITS`` = 7, printing the turnaround

The fixes measure as follows. The cycle model's figures are from run 2026-12-24 model-1 and the testbench's from run
2026-12-24 bench-1, on the RTL of commit af83a7e.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - ID
     - Figure
     - Source
   * - O1
     - worst pass 601 on the sphere and 570 on the torus
     - cycle model
   * - O1
     - ``pass_cycles`` 640 on the sphere (the limit, met with no margin), 619 on the torus (run bench-2)
     - testbench, ``workload``
   * - O2
     - 1,000 primitives in slice 0 take 535 cycles a pass
     - cycle model
   * - O2
     - PASS_CYCLES 545 for the same build
     - testbench
   * - O3
     - bounds read of 1,000 centroids in 524 cycles in order and 512 to 550 interleaved, equal bounds
     - testbench, ``axi``
   * - B1
     - first read to last write at most 596 on both meshes
     - cycle model
   * - B4
     - turnaround 19 cycles at ``DIGIT_BITS`` 5, 6 and 7
     - cycle model

One point was not taken. The plan's remark that fakeram7_64x256 ships no model was read as wrong, because its Liberty
exists. The kit's Verilog for it is an empty stub, so the project still writes its simulation model.

A second review of the settled plan, done the same way, worked four more cases. Each holds for the plan as first
written and is settled in the Specification.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Settled
     - Covered by
   * - S1
     - An APB reset or a register write during a build could change the settings that the build uses.
     - serious
     - The core copies all settings when it takes the start request. Later writes and an APB reset alone leave a
       running build alone, and a START while busy gets PSLVERR with no effect.
     - ``apb`` (each setting written during a build, START while busy), ``apb_reset``, ``resets_random``
   * - S2
     - The top's IR budget left out the slices' current, though each slice draws 8 x 3 + 8 x 2 = 40 mW in macros
       before its cells.
     - serious
     - The top's IR analysis carries a ``sort_slice`` load equal to the slice's signed-off power, spread over its M6
       supply pins. The locked top limits name a load only for fakeram7_64x256, so this stays open in the top's
       sign-off configuration until the slice's sign-off run gives its power.
     - the top's IR check in sign-off, with the slice's power (open, figure pending the slice's sign-off run)
   * - S3
     - Finite centroids whose extent or scale overflows FP32, such as x from -2^127 to 2^127, or an extent of 2^-110
       at b = 21, where 2^21 / 2^-110 is out of range.
     - serious
     - The integer arithmetic of the Specification (Keys): fix aligned at the larger bound's exponent with 26 guard
       bits and R from the bit length of X. It cannot overflow, and both cases land on q = 2^20. Infinity decodes as
       2^128 and NaN as a number, whose key is undefined in the base revision while the build completes.
     - ``special`` against the reference model (both cases, infinities, NaN, -0, denormals, a flat axis)
   * - S4
     - The result of a build after an L2 read error was undefined.
     - serious
     - Any response other than OKAY sets ERROR, stops new reads and drains every outstanding beat, and the build ends
       with no output at all (no emit beat).
     - ``errors`` (an error in the bounds read and in the key read), ``axi``

A fault found later, in the layout runs, changed the floorplan. It is kept in the same form.

.. list-table:: From the layout runs
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B5
     - In the 56.43 um spine the global route of the top's first clock tree did not clear its overflow (20 extra
       iterations, then a second round with the clock nets' rules dropped, stopped there). The top's cells take only
       about a third of the spine, but all top-level signals run along it below M7.
     - serious
     - The spine is 90.72 um high. The slice keeps 46% and becomes 340.848 x 126.900 um, so the top stays 2:1 at
       698.004 x 349.002 um (Specification, Floorplan).
     - floorplan check (spine as derived), runs slice-place-6 and top-place-7, and the top's global route
   * - B6
     - Over a slice the top has only M7, so an L2 or emitter pin net can only run down its pin's column. Pins in the
       columns of the M7 supply straps had no free track there, and the slice's abstract left its borders free below
       M7, where the global router ran pin nets sideways (2,523 units of overflow, runs top-grt-2 and top-grt-3).
     - serious
     - The pins keep out of the straps' columns; each slice is blocked below M7 in full for the global route, except
       along its spine edge (Specification, Floorplan). Three tracks apart, 78 pin nets still ran below M7 in the
       die-edge margin and left 351 violations there (top-route-2), so the pins now stand six tracks apart and are
       2 um long on M7. Routed so, 157 violations remained just inside the slices' edges, where a pin net steps on M6
       from its pin's column to another (top-route-3): the track assignment had put its M7 run on another track of
       its global-route cell. The detailed-route stage now gives each pin net guides in its pin's own column and
       blocks M7 over the slice beside the pin tracks while it routes (Specification, Floorplan).
     - the check in the top's pin placement that the drawn straps lie where the pins expect them; runs top-grt-6 to
       top-grt-8 (no pin net below M7 at the edge), top-route-3 and top-route-4, top-route-5 (no violation), and sign-off's drc check on the ECO's layouts, runs top-signoff-5 and top-signoff-7 (no marker)
   * - B7
     - The slice's clock pin lies a quarter of an M5 pitch off the tracks, and the top's detailed router found no
       access point for it on the routed slice's abstract (DRT-0073, run top-route-1).
     - serious
     - The top adds an M5 track over each slice's clock pin before its global route (Specification, Slice).
     - runs top-route-1 (probes) and top-route-2
   * - B8
     - The top joins each slice's M6 supply pins only where its M7 strap pairs cross them, 10.8 um apart. Sign-off
       draws each slice's 105.3 mW on those pins at the slice's centre column, which lay 5.0 um from the nearest VDD
       strap, and read 3.45% of drop against 1.5% (runs top-signoff-1 and top-signoff-3).
     - serious
     - A strap pair centred over each slice column, its gap on the centre, and the pins out of those columns
       (Specification, Floorplan).
     - grid probe top-ir-1 (0.62% at the slices); sign-off's ir check on the routed top, run top-signoff-4 (0.62% on
       VDD, 1.25% on VSS, the latter beside the keep-out), and on the ECO's layouts, runs top-signoff-5 and top-signoff-7 (0.62% and 1.24%)
