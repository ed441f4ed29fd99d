BVH key and sort engine: specification
======================================

The engine builds the sorted Morton key list that a BVH builder starts from. It reads the FP32 centroids of up to
4,096 primitives from L2 twice. The first read finds their bounding box, and the second turns each centroid into a
30-bit or 63-bit Morton key on that box's grid. The (key, primitive ID) entries are then sorted by an LSD radix sort
over four sort slices and a scatter crossbar, and the sorted stream leaves through a 256-bit valid/ready port to the
hierarchy emitter. A GPU carries eight of these builders, one per shader cluster.

Everything runs on the core clock ``clk`` (0.9375 ns), which is the L2 clock, except the APB registers on
``apb_clk`` (10 ns). The top level is ``bvh_sort`` and its hardened partition is ``sort_slice``, placed four times as
``u_slice0`` to ``u_slice3``. What is seen at the ports and registers is specified in the interface document
(BVH key and sort engine: interface).

Main parameters
---------------

The parameters live in package ``bvh_pkg``. Only ``DIGIT_BITS`` is meant to change (5 to 7), and the figures below are for
the default of 6.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Parameter
     - Value
     - Meaning
   * - ``DIGIT_BITS``
     - 6
     - radix digit width, so ``BINS`` = 64 bins
   * - ``SLICES``, ``BANKS``, ``LANES``
     - 4, 8, 2
     - sort slices, banks per slice, entries a cycle per slice
   * - ``MAX_COUNT``
     - 4,096
     - largest build, 1,024 entries per slice
   * - ``QUEUE_SLOTS``
     - 32
     - one queue store per slice, shared by its four destination queues
   * - ``WQ_DEPTH``
     - 8
     - write queue entries per bank, and credits per bank
   * - ``HIST_PER_CYCLE``
     - ``BINS``/8
     - histogram and offset values moved a cycle, so both transfers take 8 cycles
   * - ``QUANT_LATENCY``
     - 7
     - fixed latency of the quantizer and Morton interleave, in clk cycles
   * - ``SCAN_CHAINS``
     - 20
     - 4 per slice, 3 in the top's clk domain, 1 in its apb_clk domain

An entry is a 64-bit key and a 32-bit primitive ID (96 bits). A global position ``p`` (12 bits) names slice
``p[11:10]``, bank ``p[2:0]`` and row ``p[9:3]``.

A build step by step
--------------------

Software writes the array's base address, the count N, an ID base and the key width over APB, then writes START.
``build_control`` then runs the phases below in order.

1. Bounds read. ``l2_reader`` reads the whole array in bursts of up to 16 beats on up to 8 IDs. Each 256-bit beat
   carries two centroids and goes straight to ``bounds_tree`` in whatever order the L2 returns it, so the bounds take
   two centroids a cycle. The tree keeps the minimum and maximum of each axis under a total order, so that its result
   does not depend on the return order.
2. Grid setup. Eight cycles after the last beat, ``grid_setup`` derives each axis's offset, scale and reciprocal with a
   sequential divider. This runs once a build.
3. Key read and load. The array is read again. Beats land in the reorder buffer and are read back in address order, one
   centroid a cycle, through the three quantizers and ``morton_interleave``. ``key_loader`` writes entry i (key and
   ``index + ID_BASE``) to global position i, one a cycle, through the crossbar's input lanes into half 0 of the banks.
   Each slice's histogram counts digit 0 as the entries arrive.
4. Passes. Pass k (k = 0 to P-1) sorts on digit ``key[6k +: 6]``. P is 5 for 30-bit keys and 11 for 63-bit keys. The key
   is zero-extended, so the last 63-bit digit reads bits 64 and 65 as 0.
5. Drain. ``emit_stage`` reads slice 0 in local order, then slices 1, 2 and 3, and packs the entries into output beats
   with ``emit_last`` on the final one. It sends one beat of two entries a cycle, apart from the few idle cycles given
   in the interface document (Output stream).
6. Done. The status, the worst pass and the bounds cross to the APB side, and STATUS.DONE rises.

The bounds read presents its first address at the sixth or seventh clk edge after the apb_clk edge that accepts START,
depending on when the request's synchronizer samples it. The key read presents its first address at the 197th clk edge
after the bounds read's last beat is accepted, or 53 edges earlier for each axis with X <= 0 (see Keys), because the
divider is skipped there. The length of a pass is free beyond the Throughput budget, which applies to the mesh
workload. Other key patterns can take longer passes, and PASS_CYCLES reports the worst pass of each build.

The core copies all settings when it takes the start request, so later register writes and an APB reset alone do not
change a running build. A START while a build runs gets PSLVERR and has no effect.

Any L2 response other than OKAY, in either read, sets ERROR. The reader then issues no new address and drains the
outstanding beats, while an address already presented stays valid until accepted. The build ends with no output at all
(no emit beat), and DONE and ERROR rise together.

Keys
----

The key arithmetic is integer throughout, so that the RTL and the reference model agree bit for bit and nothing can
overflow. It is given here exactly as both implement it.

Bounds use the total order ``ord(f) = f[31] ? ~f : f | 32'h8000_0000`` compared unsigned. In that order -0 sits below
+0, a NaN with sign 0 above +inf and a NaN with sign 1 below -inf. For an odd N the upper centroid of the last beat is
ignored.

An FP32 value ``f`` is decoded as follows. Exponent 255 is decoded like any other, so infinity acts as 2^128 and a NaN
as a number. All inputs are therefore finite here.

::

   e  = f[30:23]
   m  = (e == 0) ? {1'b0, f[22:0]} : {1'b1, f[22:0]}
   e' = (e == 0) ? 1 : e
   value = (-1)^s * m * 2^(e' - 150)

Grid setup runs once per axis with b = 10 (30-bit keys) or b = 21 (63-bit keys), G = 2^b - 2 and K = 26 guard bits.

::

   E      = max(e'_lo, e'_hi)
   fix(f) = floor((-1)^s * m * 2^(e' - E + K))     signed, fits 52 bits for all e' <= E
   L      = fix(lo)
   X      = fix(hi) - L                             X <= 0 maps the whole axis to 0
   n      = bit length of X                         1 to 51
   R      = floor(2^(n+24) / X)                     26 bits, 2^24 < R <= 2^25

``fix`` is an arithmetic right shift of the signed significand by ``E - e' - K`` when that is positive, and a left shift
otherwise. The quantizer then maps each coordinate c of a centroid.

::

   if X <= 0:  q = 0
   D  = fix(c) - L,  and D = 0 if D < 0
   Dn = (n >= 25) ? D >> (n - 25) : D << (25 - n)
   Dn = 2^26 - 1 if D > X
   q  = min(G, (Dn * R) >> (49 - b))

The product ``Dn * R`` is ``D / X * 2^49``, so q is the coordinate's place on a grid of 2^b steps, saturated at G. The
all-ones value of an axis is not produced, which leaves the all-ones key free for the inactive primitives of the B0
revision. The Morton key interleaves the three axes with x highest.

::

   for i in 0 .. b-1:  key[3i+2] = qx[i],  key[3i+1] = qy[i],  key[3i] = qz[i]

The other key bits are 0, so a 30-bit key fills ``key[29:0]`` and a 63-bit key ``key[62:0]``. The primitive ID is
``index + ID_BASE`` modulo 2^32, where index counts 0 to N-1 in array order.

Worked example
~~~~~~~~~~~~~~

Take bounds x in [-1.5, 6.25], y in [0, 1], z in [-4, -2] and the centroid (2.0, 0.25, -3.0). In x, E = 129, so fix
scales a value by 2^47. The extent X = 7.75 x 2^47 has bit length 50, and R = floor(2^74 / X) = 17,318,416.
The centroid sits 3.5 x 2^47 above L, so Dn = D >> 25 = 14,680,064, and q = 462 at b = 10, which is 1024 x 3.5 / 7.75
rounded down.

.. list-table::
   :header-rows: 1

   * - Axis
     - lo, hi, c (hex)
     - E
     - L
     - X
     - n
     - R
     - Dn
     - q (b = 10)
     - q (b = 21)
   * - x
     - BFC00000, 40C80000, 40000000
     - 129
     - -211,106,232,532,992
     - 1,090,715,534,753,792
     - 50
     - 17,318,416
     - 14,680,064
     - 462
     - 947,100
   * - y
     - 00000000, 3F800000, 3E800000
     - 127
     - 0
     - 2^49
     - 50
     - 2^25
     - 2^22
     - 256
     - 524,288
   * - z
     - C0800000, C0000000, C0400000
     - 129
     - -2^49
     - 2^48
     - 49
     - 2^25
     - 2^23
     - 512
     - 1,048,576

The 30-bit key is ``0x0E90_0920`` and the 63-bit key is ``0x1D20_1240_2480_4900``.

Extreme inputs stay in range because fix is aligned at the larger bound's exponent. With x from -2^127 to 2^127,
E = 254, L = -2^49, X = 2^50, R = 2^25, and c = 0 lands on q = 2^20 at b = 21, the middle of the grid. With an
extent of 2^-110 (bounds 0 and 2^-110), E = 17 and X = 2^49, and c = 2^-111 again lands on 2^20. A floating-point scale
of 2^21 / 2^-110 would have overflowed FP32. A NaN coordinate gives a key that this revision does not define, and the
build still completes.

The sort
--------

Positions and halves
~~~~~~~~~~~~~~~~~~~~

Slice s holds global positions s x 1024 to s x 1024 + 1023, and position p lives in bank ``p[2:0]``, row ``p[9:3]``.
Each bank is a fakeram_256x64 for keys and a fakeram7_256x32 for IDs at one address ``{half, row}``. The two halves
swap roles each pass. The load writes half 0, pass k reads half k%2 and writes half (k+1)%2, and the drain reads half
P%2, which is half 1 for both 5 and 11 passes. Slice s holds ``min(1024, max(0, N - 1024 s))`` entries, so only the last
non-empty slice can hold an odd count.

A pass
~~~~~~

A pass reads each slice's entries in local order, two a cycle (local indices 2c and 2c+1 from banks (2c)%8 and
(2c)%8+1, row c/4), so 1,024 entries take 512 cycles and each bank is read one cycle in four. All banks have the same
read latency, because stability depends on entries of one digit reaching the offset table in local order. In the RTL
(commit af83a7e) an entry reaches the offset table 5 cycles after its read is issued, from every bank.

The offset table holds the next free global position of each bin. Per cycle it resolves up to two entries, the add and
the write-back included: ``pos_a = T[d_a]``, ``pos_b = T[d_b] + (d_a == d_b)``, and both bins advance by the number of
entries they took. Each entry then goes into the slice's queue store under its destination slice ``pos[11:10]``. The
store has 32 slots shared by four FIFO queues. When the store could overflow, ``read_sequencer`` stalls, counting the
reads still in flight.

An entry carries its final position, so writes may land in any order. Stability needs only the in-order read and
the in-order offset table.

The allocator and the crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_allocator`` in the spine keeps a copy of each slice's four queues (the destination bank of each entry in
order, and the occupancy), pushed from the slices' ``enq_*`` outputs as entries are queued and popped by its grants.
It also holds one credit per free write-queue entry of each destination bank, 8 per bank at the start of a pass,
spent on a grant and returned on ``credit_return``. Each cycle it pairs source slices with destination slices, one
queue per source and one source per destination, round robin, and a queue that can give two entries is served
before one that can give only one. It grants the first one or two entries of queue
q(s, d) when their banks have credit. Because it knows the banks of the entries behind the head, it can grant two from
one queue in a cycle and grant again in the next, without waiting for the slice boundary. The granted entries leave
on the slice's ``out_*`` ports 3 cycles after the grant reaches its grant port.

The allocator's 16 grant registers also merge the emit stage's DRAIN grants, so they are placed between the two, a
quarter of the way from the allocator towards the emit stage, together with the 32 ``credit_return`` registers. The
allocator takes its pass start and enable, and the crossbar its modes, through a local register, because they cross
about 290 um of spine to every lane. They clear the queue copies, credits and requests and switch the crossbar only
between phases, when no entry is on its way, so the extra cycle is never seen.

``scatter_crossbar`` routes each source's two lanes to the destination named by ``out_pos[11:10]``, registered. A
destination takes two entries a cycle, which is the average rate of a pass, so the queue store absorbs the stretches in
which the digits send more than a quarter of the entries to one slice. An entry at the head of its queue that is held
only for lack of a bank credit is a conflict. The B0 revision counts those cycles.

Between passes
~~~~~~~~~~~~~~

The histogram of the next digit is counted as entries arrive (in the load and in each pass), two increments a cycle,
so it is complete when the last write lands. The turnaround then moves the four 64-bin histograms to ``prefix_scan``
in 8 cycles, computes the offsets and streams them back in 8 cycles as the histograms arrive. Slice s starts bin d at

::

   offset(s, d) = base(d) + sum of count(s', d) over slices s' < s
   base(d)      = sum of count(all slices, d') over bins d' < d

For example, if bins 0 to 4 hold 100 entries in all and bin 5 holds 3 entries in slice 0 and 2 in slice 1, slice 0's
bin 5 starts at position 100 and slice 1's at 103.

Throughput budget
~~~~~~~~~~~~~~~~~

A pass is counted from its first read to the next pass's first read, and the last pass to the drain's first read.
The requirement is 640 cycles for a 4,096-entry pass on the mesh workload.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - read 1,024 entries per slice, two a cycle
     - 512
   * - pipeline fill from read to last write, two boundary crossings each way
     - about 16
   * - stalls from crossbar and bank conflicts
     - at most 76
   * - first read to last write
     - at most 604
   * - turnaround, last write to first read of the next pass
     - at most 24
   * - margin
     - 12
   * - pass
     - at most 640

The turnaround holds the histogram transfer and the offset load (8 cycles each, overlapped with the three-cycle scan)
and four boundary crossings. It stays near 23 cycles at any ``DIGIT_BITS``, because both transfers move ``BINS``/8 values a
cycle. Queue estimates made for the plan gave worst passes of 576 (torus) and 609 (sphere) cycles with the first-cut
sizes.

The cycle model's figures below are from run 2026-12-24 model-1 (``make -f mk/model.mk pass-cycles``, kept in
``model/pass_cycles.txt``). The testbench's are from run 2026-12-24 bench-1, ``make bench`` on the RTL of commit
af83a7e, whose 11 runs all pass.
Fill is first read to last write.

.. list-table::
   :header-rows: 1

   * - Mesh
     - Cycle model, passes 0 to 4
     - Cycle model, worst pass
     - Cycle model, fill
     - Testbench, ``pass_cycles``
   * - sphere
     - 567, 577, 584, 575, 601
     - 601
     - 596
     - 640
   * - torus
     - 565, 566, 569, 570, 560
     - 570
     - 555
     - 619
   * - sphere, shuffled
     - 567, 575, 584, 576, 601
     - 601
     - 596
     - 636

The RTL's sphere figure meets the 640-cycle limit exactly, with no margin (testbench run bench-2). It was 642 before the bank request register was removed from the slice's read path (bench-1). The turnaround is 19 cycles in
the cycle model at ``DIGIT_BITS`` 5, 6 and 7. The sphere's worst pass is 701 cycles at 5 and 734 at 7, because those
digits are not aligned to the 3-bit groups of the Morton key, so 6 is the only width that meets 640. With plain round
robin in place of serving pairs first the sphere's worst pass is 649, and four queues of 4 entries with 4 credits per
bank take about 2,200 cycles a pass, because the read path keeps 8 entries in flight. A build of 1,000 entries all in
slice 0 takes 535 cycles a pass in the cycle model, and the testbench reads PASS_CYCLES 545 for it.

The workload is a closed UV sphere of radius 1 about the origin, with the z axis through the poles, in 32 rows of 64
quads. Vertex (i, j) for i = 0 to 32 is ``(sin t cos u, sin t sin u, cos t)`` with t = pi i / 32 and u = 2 pi j / 64,
and j wraps at 64. Quad (i, j) has corners a = (i, j), b = (i, j+1), c = (i+1, j+1) and d = (i+1, j), and gives the
triangles (a, b, c) and then (a, c, d). Quads go row by row (strip order), so the primitive index is 2(64 i + j) for the
first triangle. A centroid is the sum of its three corners divided by 3 in double precision, rounded to the nearest
FP32. The build uses N = 4,096, 30-bit keys and ``emit_ready`` held at 1. ``pass_cycles`` is its worst pass, printed by
the testbench as ``FIGURE pass_cycles N``. The testbench also reports a torus about z in 32 rows and 64 columns of quads
(radii 1.0 and 0.4) and the sphere in a shuffled order (Fisher-Yates with SplitMix64, seed 0x5EED), as figures and not
targets. The case generator in ``tests/cases`` writes these centroids once, and the testbench and the cycle model read
the same files, so the libraries' sin and cos cannot make them differ.

Build time
~~~~~~~~~~

From the rates above, a 4,096-entry build takes the cycles below, plus the L2's latency on both reads and the grid
setup's divider. These are estimates, not measured figures. In run 2026-12-24 bench-1 the bounds read of 1,000 centroids (500 beats)
took 524 cycles from the first address to the last beat with returns in order, and 512 to 550 cycles with IDs
interleaved.

.. list-table::
   :header-rows: 1

   * - Phase
     - 30-bit keys
     - 63-bit keys
   * - bounds read, two centroids a cycle
     - 2,048
     - 2,048
   * - key read and load, one centroid a cycle
     - 4,096
     - 4,096
   * - passes, at most 640 each
     - 3,200
     - 7,040
   * - drain, 2,048 beats and their idle cycles
     - 2,075
     - 2,075
   * - total
     - about 11,400 (10.7 us)
     - about 15,300 (14.3 us)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Job
   * - ``l2_reader``
     - top
     - issues the bursts, owns the AXI port registers, feeds the bounds tree and the key path, tracks outstanding beats
       across a core reset
   * - ``reorder_buffer``
     - top
     - two fakeram7_64x256 macros, 128 beat slots ``{id[2:0], beat[3:0]}``, even slots in macro 0 and odd in macro 1
   * - ``bounds_tree``
     - top
     - min and max per axis, two centroids a cycle, in any return order
   * - ``grid_setup``
     - top
     - E, L, X, n and R per axis, with one sequential divider
   * - ``quantizer`` (3), ``morton_interleave``
     - top
     - one centroid a cycle, ``QUANT_LATENCY`` = 7 cycles in all
   * - ``key_loader``
     - top
     - writes entry i to position i through the crossbar's input lanes, one a cycle
   * - ``lane_allocator``, ``scatter_crossbar``
     - top (spine)
     - grants with bank credits, routes two entries per source and per destination a cycle
   * - ``prefix_scan``
     - top (spine)
     - turns four histograms into per-slice bin offsets
   * - ``emit_stage``
     - top
     - grants slice 0 to 3 in turn during the drain and packs output beats
   * - ``build_control``
     - top
     - sequences the build, owns the core side of the start handshake, counts pass cycles
   * - ``apb_regs``
     - top (apb_clk)
     - registers, start handshake, status capture
   * - ``bank`` (8)
     - slice
     - a fakeram_256x64 and a fakeram7_256x32 at one address, an 8-entry write queue, reads before writes
   * - ``read_sequencer``
     - slice
     - two reads a cycle from the source half, stalls on the queue store's free slots
   * - ``offset_table``
     - slice
     - 64 x 12-bit positions, two look-ups, adds and write-backs a cycle
   * - ``digit_histogram``
     - slice
     - 64 x 11-bit counts of the next digit, two increments a cycle
   * - ``scatter_queues``
     - slice
     - 32-slot store shared by four FIFO queues, up to two in and two out a cycle

A signal between a slice and the top is registered on both sides, one flop in the slice and one in the top, so a
crossing costs one cycle each way beyond the driving flop. Top-level outputs come straight from flops, and inputs other
than clocks, resets and scan go into a flop first.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Use
     - Count
     - Size (um)
     - Power for IR
   * - fakeram_256x64
     - ``sram_256x64``
     - bank keys
     - 32
     - 16.72 x 42.0
     - 3 mW
   * - fakeram7_256x32
     - ``sram_256x32``
     - bank IDs
     - 32
     - 8.36 x 42.0
     - 2 mW
   * - fakeram7_64x256
     - ``sram_64x256``
     - reorder buffer
     - 2
     - 33.25 x 46.8
     - 4 mW

All three are single-port, read-first, with read data the cycle after ``ce``. Their timing views are typical-only
(218 ps clock to output, 50 ps setup and hold), so sign-off derates them by 10% and timing figures that rest on
them are estimates. Macro outputs are registered before any logic. The kit's Verilog for fakeram7_64x256 is an
empty stub, so the project's simulation model (``tb/models/fakeram7_64x256.sv``) stands in for it.

In a bank a read has priority over a write in the same cycle, and the write waits in the bank's write queue. The two
are always in different halves. In the reorder buffer a returning beat's write has priority over the read-back, which waits a
cycle, so the L2 is not held off. The read-back needs half a beat a cycle and the writes at most one beat a cycle
over two macros, so the buffer keeps up.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Source
   * - ``clk``
     - 0.9375 ns (1.0667 GHz)
     - 10 ns
     - the L2 clock, 6.4 Gb/s / 6
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

In mode ``func`` the design supports a ``clk`` period from 0.9375 ns to 10 ns with ``apb_clk`` at 10 ns. The minimum
reset lengths (Resets) are counted in both clocks at any of these periods, and the busy margin of Crossings is
smallest at the shortest ``clk`` period.

Uncertainty is 30 ps for setup and 8 ps for hold. Mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0, mode ``shift``
has both at 1.

The clock tree has two insertion targets at SS. The port registers on ``l2_*`` and ``emit_*`` are clocked at 250 ps
or less, and the top's slice-facing registers are balanced to a slice's clock pin plus the slice's insertion, about
435 ps. One register stage in the L2 front end and one in the emit stage take the difference, and their hold buffers are
budgeted at FF. The port budget shows why, before derating.

.. list-table::
   :header-rows: 1

   * - Output
     - Outside delay
     - Period less uncertainty and outside delay
     - Left at 250 ps insertion
     - Left at 435 ps insertion
   * - ``l2_*``
     - 470 ps
     - 437.5 ps
     - 187.5 ps
     - 2.5 ps
   * - ``emit_*``
     - 375 ps
     - 532.5 ps
     - 282.5 ps
     - 97.5 ps

What is left must cover the port register's clock to output and the wire to the pin, so the ``l2_*`` registers sit
next to their pins. The achieved slack is not yet measured.

Resets
~~~~~~

Each reset is asserted asynchronously and released through ``reset_sync`` in its domain. All other flops have a
synchronous reset, because ASAP7's scan flops have no reset pin. Each domain also sees the other's reset through a
2-flop synchronizer. A clock gate's enable is forced on during reset, so gated flops see the reset too. Both clocks must
run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Why
   * - ``rst_n``
     - 64 clk cycles and 6 apb_clk cycles (60 ns)
     - The APB side must see the core reset through its synchronizer (up to 3 apb_clk cycles), drop a pending start
       request (1 cycle), and the dropped request must cross back into clk before the core's reset synchronizer releases,
       so the core never leaves reset seeing a stale request. At the nominal clocks both figures are the same 60 ns.
   * - ``apb_rst_n``
     - 4 apb_clk cycles (40 ns)
     - Two cycles of ``reset_sync``, one edge for the synchronous flops and one cycle to spare. The core sees it within
       3 clk cycles.

A core reset alone (``rst_n`` with ``apb_rst_n`` high) ends the running build. ``emit_valid`` falls without
``emit_last`` and the emitter discards the partial build. The L2 port is not abandoned. An address already presented
stays valid until accepted, every outstanding beat is accepted and dropped, and the core's internal reset is held after
``rst_n`` rises until no address is pending and no beat is outstanding. The APB registers keep their values, and DONE,
ERROR, PASS_CYCLES and the bounds keep those of the last completed build. The build-end toggle and the status values it
qualifies are therefore cleared only by both resets together. The APB side goes on capturing on the toggle during a
core reset alone, so a build that ended just before the reset still shows DONE. Once it has seen its own reset during a
core reset, it follows the toggle without capturing until three apb_clk cycles after CORE_RESET falls, so the
toggle's clear is never taken for a build end. STATUS.CORE_RESET reads 1 while the core's internal reset is held, and a
START then gets PSLVERR.

An APB reset alone clears the APB registers and the APB-side status copies to 0 and holds PREADY at 0. A running build
completes unaffected, and BUSY reads the synchronized core busy again once the reset ends. A build end that falls before
the last apb_clk edge of the APB reset is not captured, so DONE stays 0 for that build. One that falls after that edge
may still be captured, with that build's own values, once the reset ends. The core ignores start requests while it sees the APB
domain in reset.

Both resets together (an overlap of at least four clk cycles) also clear the L2 read tracking, so the L2 port must be
reset with them. During that reset ``l2_arvalid`` and ``l2_rready`` are 0.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Method
   * - start request and acknowledge
     - apb_clk to clk and back
     - four-phase handshake (req up, ack up, req down, ack down) on ``sync_2ff``
   * - command (address, count, ID base, key width)
     - apb_clk to clk
     - held stable while req is high, copied by the core when it takes the request
   * - status toggle
     - clk to apb_clk
     - ``sync_2ff``. On each edge the APB side captures ERROR, PASS_CYCLES and the bounds, which the core holds stable
       until it takes the next request
   * - core busy, core in reset
     - clk to apb_clk
     - ``sync_2ff``
   * - each domain's reset
     - to the other domain
     - ``sync_2ff``

BUSY is the handshake in progress or the synchronized core busy. Because the busy level and the status toggle cross on
separate synchronizers, the core lowers busy 32 clk cycles (three apb_clk periods) after it toggles the status. BUSY
then cannot read 0 before DONE reads 1 at the end of a build.

Floorplan
---------

The sizes below are the first cut, derived from the estimated flop count. They are replaced by the derivation from the
first synthesis, and the outline goal joins the limits when the RTL is frozen.

Top level
~~~~~~~~~

The top ``bvh_sort`` is about 568 x 284 um (2:1), layers M1 to M7. The slices fill the four quadrants with a 2 um
margin at the die edge and 12 um between west and east neighbours (276 + 12 + 276 + 2 x 2 = 568). A horizontal spine
along the centerline holds the top's logic and is 284 - 2 x 112 - 2 x 2 = 56 um tall.

The 40 x 40 um keep-out for the cluster's thermal sensor and process monitor is centred a third in from the east edge
on the horizontal centerline, at x = 379, y = 142 from the south-west corner. It covers x = 359 to 399 and y = 122 to
162 and leaves 8 um of spine above and below it. It holds no cells, power or routing on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
     - Port group
   * - ``u_slice0``
     - north-west
     - R0
     - east end of its south edge
   * - ``u_slice1``
     - north-east
     - MY
     - west end of its south edge
   * - ``u_slice2``
     - south-west
     - MX
     - east end of its north edge
   * - ``u_slice3``
     - south-east
     - R180
     - west end of its north edge

The four port groups meet near the die's vertical centerline, west of the keep-out, and the crossbar and scan logic
sit there. The allocator lies east of the keep-out (run top-place-4), and its grant registers sit between it and the
emit stage. The 12 um gaps between the slice columns have rows only in the spine, so that the port buffers of the L2
and emitter pins stand at the spine's edge above their pins. Slice-to-slice traffic stays clear of the keep-out. The east slices start at x = 290, so their
pins must lie on the 69 um of edge west of x = 359. A slice has 692 signal pins, which fit there on M5 at
alternate tracks (692 x 0.096 um = 66 um), and M3 adds tracks.

The L2 pins (324) sit on the south edge over the south-west slice and reach the L2 front end in the spine on M7,
which the slices leave free. The emitter pins (259) do the same from the north edge over the north-west slice. Over
a slice M7 is the only routing layer, so each pin net runs down its pin's column. The pins therefore keep out of the
M7 supply straps' columns, with 0.6 um either side of each strap pair, stand six tracks apart and are 2 um long on M7
(runs top-grt-6 and top-grt-7). For the global
route, each slice is blocked below M7 over its whole outline except 1.08 um along its spine edge, since its abstract
leaves its borders free (run top-grt-3). For the detailed route, each pin net's guides over the slice lie in its pin's
own column, and M7 over the slice is blocked beside the pin tracks and the straps, so that the track assignment puts
each pin net on its own pin's track (Design review, B6; run top-route-5). ``clk`` and ``rst_n`` enter between the
southern slices on M7 tracks, 0.032 by 2.0 um like the other pins. APB,
``apb_clk``, ``apb_rst_n`` and the test pins enter at the west end of the spine. The two fakeram7_64x256 macros
(33.25 x 46.8 um) sit in the spine near the L2 front end and leave 9.2 um of its height.

Slice
~~~~~

A slice is about 276 x 112 um at 46% utilization (cells, taps and macros over the core), layers M1 to M6, with its
ports on its spine edge. The eight banks stand in one row along the outer edge. Each bank's fakeram_256x64 is mirrored
to face its fakeram7_256x32 across a pin channel of about 6 um, because the macros' pins are on one side. A bank is then
16.72 + 6 + 8.36 = 31.08 um wide, and eight take 248.6 um of the 276 um edge, leaving about 3 um between banks and at
the ends. The macro row is 42 um deep and leaves 70 um for logic. Write queues and read registers sit at the mouth of
each channel, and the offset table, histogram and queue store near the port group. The far bank is about 250 um from
the ports, which costs a pipeline stage on the return path, added to all banks alike. The clock pin sits
at the middle of the spine edge, apart from the port group, to halve the insertion delay. Placed by its centre, it
lies a quarter of an M5 pitch off the tracks. The top's detailed router gives a block's pin access points only on a
track, so the top adds an M5 track over each slice's clock pin (run top-route-1).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - outline, 276 x 112 um
     - 30,912
   * - allowed at 46%
     - 14,220
   * - 16 macros
     - 8,427
   * - about 12,700 scan flops at 0.3645 um2 (SDFHx1)
     - 4,629
   * - left for about 15,300 other cells and taps
     - 1,164, about 0.076 a cell

A NAND2xp5 is 0.058 um2, so the first cut leaves almost no room for logic, and the first synthesis is expected to widen
the outline. The first synthesis of commit af83a7e (ORFS, corner WC, ``ABC_AREA=1``, ``-noabc``, RVT and SLVT) gives
the figures below, for the slice in run 2026-12-24 slice-place-1, which also places it, and for the top in run
2026-12-24 top-synth-1. The outline is derived from the slice's synthesis in ``flow/floorplan_sizes.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells, first synthesis
     - 71,528 with the 16 macros
     - 82,864 of its own logic
   * - cell area with scan, first synthesis
     - 10,655 um2, 17,768 um2 with the macros
     - about 10,300 um2 of its own logic
   * - flop count
     - 15,674, and 104 clock gates
     - 11,790
   * - utilization after global placement
     - 46.7%
     - not yet measured
   * - outline from the first synthesis
     - 320.544 x 133.920 um, core 318.384 x 131.760 um at 46%
     - 657.396 x 328.698 um (2:1)

The top is two slices across with 12 um between them and two high with a spine of 56.43 um, and the margins are
1.08 um in the slice and 2.16 um at the top's edge. The coordinates of the keep-out and the pins given above are those
of the first-cut outline.

The spine was then raised to 90.72 um. The top's own cells (about 13,000 um2 after placement) take about a third of a
56.43 um spine, but every signal between the slices' port groups, the L2 front end, the allocator and the emit stage
runs along the spine below M7, because the slices block M1 to M6. The spine's height therefore sets the top's
horizontal tracks, and the global route of the top's first clock tree did not clear its overflow (after 20 extra
iterations it dropped the clock nets' rules and started a second round, and it was stopped there). The slice keeps its
46% and is drawn wider and lower, so that the top stays 2:1. ``flow/size_floorplan.tcl`` derives both from the slice's
synthesis of commit 1823553.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - die
     - 340.848 x 126.900 um
     - 698.004 x 349.002 um (2:1)
   * - core
     - 338.688 x 124.740 um at 46%
     - spine 90.72 um high
   * - after placement
     - 46.3%, 73,119 cells (run slice-place-6)
     - 13,004 um2 of cells on 54,390 um2 of rows (23.9%), 100,170 cells (run top-place-7)

The keep-out is centred at x = 465.3, y = 174.5 um on this outline, and the east slices start at x = 355.0, so their
pins lie on the 90 um of edge west of the keep-out.

The top's count includes 11,095 inverters, because every flop maps to DFFHQNx1, whose QN output needs one. The
requirements estimate 22,000 cells for the slice and 18,000 for the top, and the locked limits plan 44,000 and 36,000
with 1.5 times that allowed at synthesis in sign-off, so both levels are above their planned size. The slice has
15,674 flops against the 12,700 of the first cut because of the equal-latency two-stage bank return (1,536 flops), the
lane and offset stages, the boundary registers and the queue slot lists. ``DIGIT_BITS`` changes only the offset table
and the histogram, about 2,300 flops together at 6, and 5 or 7 miss the pass budget, so no width brings the slice near
22,000 cells. Neither function was padded or cut. At SS the placed slice of run 2026-12-24 slice-place-1 has a WNS of -39.6 ps and a TNS of -826.9 ps,
with scan flops, clock gates, 5% OCV and uncertainty, against a target of no worse than -47 ps.

Power and IR drop
-----------------

The slice grid has M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6. The macros' M4 supply
stripes join the M5 straps. The top's M7 straps, one pair every 10.8 um, cross the slices, join their M6 pins and stop
at the keep-out. A further pair is centred over each slice column, because sign-off draws each slice's power at the
slice's centre column (Design review, B8). The top's supply pins are its M7 straps.

The static drop allowed is 3% of the supply per rail, split as 1.5% inside a slice and 1.5% in the top, because the two
levels' drops add. Macro loads are 3 mW per fakeram_256x64, 2 mW per fakeram7_256x32 and 4 mW per fakeram7_64x256. A
slice therefore carries 8 x 3 + 8 x 2 = 40 mW of macros before its cells, and the top carries at least 4 x 40 + 2 x 4 = 168 mW.
The top's IR analysis must carry a ``sort_slice`` load equal to the slice's signed-off total power, spread over the
slice's M6 supply pins. The locked top limits give a load only for fakeram7_64x256, so this stays an open item of the top's
sign-off configuration until the slice's power comes from its sign-off run. The slice's first full run gave 105.3 mW at SS
on the workload, 88.1 mW of it in the macros, with a static drop of 0.59% (run slice-signoff-1), and the top's
configuration now carries that load. The top's own drop is not yet measured, because the top is not routed.

At most 35% of cells are SLVT. RVT comes first, so flops and clock buffers are RVT.

Scan and clock gating
---------------------

Both domains have full scan on separate chains, shifted at 10 ns. Chains 0 to 15 are the slices' (slice s has chains
4s to 4s+3 on its ``scan_in[3:0]`` and ``scan_out[3:0]``), chains 16 to 18 are the top's clk domain and chain 19
its apb_clk domain. A slice's chains reach the top-level ports without passing through another level. The
``reset_sync`` flops have an asynchronous reset and are not scan flops. No chain ends on a synchronizer's first stage.
The RTL drives ``scan_out`` to 0, and the chains are stitched after synthesis. A slice's chain holds about 3,200 flops
(an estimate from the first cut), so a load takes about 32 us.

Clock gates are ``clock_gate`` wrappers around ICGx1_ASAP7_75t_R with SE on ``scan_en``, so the gates are open in
shift. The caller ORs its reset into the enable. In the slice the enables come straight from flops, or through a
short decode of them, because the clock tree delivers a gate's clock earlier than the flops' (see Clock tree below). A
bank registers its reset term for the gates, and the slice decodes each bank's two push enables from ``in_valid`` and
the bank bits of ``in_pos`` ahead of its input registers, so that a bank's write-queue gates see only the tail compare
after a register. The queue store registers each slot's write enable together with the two enqueued words, so the store is
written one cycle after the enqueue. That cycle is hidden: the allocator learns of an entry only from the slice's
registered ``enq_*`` outputs, and its grant comes back through registers on both sides, so a slot is read no earlier
than three cycles after its enqueue. The gates are then forced open from the second cycle of a reset, which the
minimum reset length covers.

Clock tree
~~~~~~~~~~

The tree is built by the flow's own clock stage. The SRAM clock pins are first taken off the clock net, because the
tree builder otherwise puts every macro on a shallow tree of its own. The tree builder then builds the register tree
and a branch below each clock gate, and it puts delay buffers ahead of the gates' branches, so that gated and free
flops land together (400 to 498 ps at SS in the slice, run slice-cts-3). The gates stay where it puts them. Moving
them up the register tree, as earlier runs did, left the gated flops 125 ps late, because the higher nets are long
and the gates of a whole bank crowd onto them. Each SRAM clock pin then gets a BUFx6f of its own, fed from the net
above the leaf of its nearest flop, so that no register shares a leaf with a macro's 25 fF pin. Repair for setup and
hold follows, with both corners loaded. In the routed slice the port registers lie at 431.5 to 481.3 ps at SS
(run slice-route-3).

At the top the tree builder balanced the register tree to a slice's clock insertion with a long chain of delay
buffers, so the slices' clock pins are taken off before the tree. After it each slice is fed by a chain of BUFx12,
one every 80 um, from the lowest net of the register tree at which the slice's pin arrival plus half its clock tree
path (373.8 ps at SS in the view of the slice's clock-tree database) does not pass the mean arrival of the registers
that face it. The slices' pins are reached 295 to 353 ps after the clock port, so the register tree is then delayed
by BUFx12 stages until the latest slice is within 15 ps of its registers, six stages in run top-cts-4, and the top's
registers end near 780 ps at SS. A slice joined to the clock port's own net instead reached its pin 980 ps late at
FF (run top-cts-2).

ECO provisions
--------------

Two functional ECOs follow the netlist freeze, as the B0 revision. The slices and the top's clock tree stay frozen.
Cells may be added, at most 1% of top instances may move, new flops go on existing clock leaves and scan chains, and
each ECO is proved equivalent to its changed RTL. Both ECOs change only the top.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - ECO
     - Change
     - Provision
   * - inactive primitives
     - a centroid with a NaN coordinate stays out of the bounds and quantizes to 2^b - 1 on every axis, so its all-ones
       key sorts last (about 90 gates)
     - room for about 100 cells in the bounds tree and quantizers, and valid centroids already stop at 2^b - 2
   * - conflict counter
     - 20 bits at CONFLICTS (0x38), counting cycles with a queue head held only for lack of a bank credit, cleared
       when a build starts, read as the value of the last completed build
     - address reserved (reads 0 now), room for about 100 cells by the allocator. Captured with the other status
       values, it needs 20 more flops on the apb_clk side, about 40 in all against the estimate of 20.

The ECO works on the routed top database, with any RTL or test change as a patch that is applied to a copy. It has a
sign-off configuration of its own with the same limits.

Models
------

The cycle model prints each pass on both meshes with the RTL's latencies, including first read to last write and the
turnaround, and must show at most 604 and 24 cycles. Two Murphi models (``make model``, outside CI) check the protocols
that carry ordering, at the smallest size at which requests collide. The ``l2_read`` model holds the reader's messages
(address, beats, last, error response) on two IDs with a core reset alone and both resets at any step. It checks that no
beat of one build lands in a later build's slot, that a presented address is not withdrawn and that all beats are
drained without deadlock. The ``allocator`` model runs the allocator cycle by cycle with its queue copies, credits and
grants in flight, across a registered boundary each way, for two source slices, two destination slices and two banks.
It checks that no write queue overflows, that each queue leaves in FIFO order and that each queued entry is written.
Neither model holds data values or the key path. Each counterexample becomes a testbench case.

In run 2026-12-24 model-1 (commit e509eb2, whose models are unchanged at af83a7e) ``make model`` takes 93 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Result
   * - ``l2_read``
     - 33,348
     - no error, liveness proved
   * - ``allocator``
     - 438,744 (51 s)
     - no error, with a progress bound of 41 cycles in place of the full liveness proof, which ran past five minutes

Variants of the models gave counterexamples for the following faults:

* an ID freed at its last beat before the beat was read out, so a key-read ID is now reused only after its last slot
  is read out
* the read tracking forgotten at a core reset
* a withdrawn ARVALID
* a core reset released before the L2 port is quiet
* an error ending the read before the outstanding beats are drained
* an error not recorded in the key read
* a two-entry grant that checks the credits of each bank separately
* a queue store overflow when the reads in flight are not counted
* a pass ended from the busy flags alone, so a pass now ends when the allocator has granted every entry and holds every
  credit

Integration notes
-----------------

* ``clk`` must be the L2 interface's clock, at a period that Clocks supports. The L2 port has no crossing inside the
  block.
* Both clocks must run during either reset. ``rst_n`` needs 64 clk and 6 apb_clk cycles (60 ns at the nominal clocks),
  ``apb_rst_n`` 4 apb_clk cycles (40 ns). ``rst_n`` and ``apb_rst_n`` must either overlap by at least 4 clk cycles, at
  any ``clk`` period (at a 10 ns ``clk`` the whole 40 ns minimum of ``apb_rst_n``), or be at least 4 clk cycles apart,
  one rising at least 4 clk cycles before the other falls. Each reset is synchronized into clk and releases two clk
  edges after its pin rises, and the outcome of closer resets is free.
* Assert ``rst_n`` and ``apb_rst_n`` together only with a reset of the L2 port, because that clears the block's record of
  outstanding beats. A core reset alone waits for the L2 to accept a presented address and return the outstanding beats
  before the core leaves reset.
* The L2 port is a read-only AXI4 subset. ARLOCK, ARCACHE, ARPROT, ARQOS and the other absent signals take the fabric's
  defaults. The L2 must return RID as issued, with RLAST on the last beat of each burst.
* The emitter must accept a build that ends without ``emit_last`` after a core reset, and start a new build at a beat
  with the first-beat flag.
* Port timing assumes a BUFx4_ASAP7_75t_R driver and a 5 fF load on every port, with outside delays of 470 ps on
  ``l2_*``, 375 ps on ``emit_*`` and 4 ns on ``apb_p*``.
* The keep-out at x = 359 to 399 um, y = 122 to 162 um from the block's south-west corner (first-cut outline) is for the cluster's thermal
  sensor and process monitor. The block leaves it free of cells, power and routing on M1 to M7.
* The chip's grid feeds the top's M7 supply straps from above. The block's 3% budget assumes an ideal supply there.
* In shift mode drive ``scan_en`` and ``test_mode`` to 1 and both clocks at 10 ns, in functional mode both to 0. Scan
  chain c runs from ``scan_in[c]`` to ``scan_out[c]``.
* The hand-off views are GDS, LEF, Liberty, netlist, SPEF and SDC, built by ``make``.

RTL freeze
----------

The RTL was frozen at commit 1823553 and changed at commit 27feaa5 (run bench-8). Any further change to the RTL needs a
reason from a report, a review finding or a failing test, named in its commit.

Open items
----------

* The sphere workload's worst pass is 640 cycles on the RTL, exactly the limit, so any added latency on the scatter path misses it.
* The top's layout figures below are of the RTL at commit 1823553. The RTL change at commit 27feaa5 touches only the
  top's control and APB logic, so the slice's layout is unchanged, and the top is being laid out again from synthesis.
* The top's own logic is about 93,500 cells against the 36,000 first planned. The spine is now 90.72 um high (Design
  review, B5), and the top is routed in it without violation (run top-route-5).
* The top, built again on the slice's new views and taken through both ECO rounds (run top-eco-7), misses setup by
  23.1 ps on 17 lane allocator endpoints and hold by 40.7 ps (SS), 24.1 ps (TT) and 20.0 ps (FF) on 108 to 139
  registers behind ``emit_ready`` and the L2 read-data inputs, and 13 pins break the slew limit at SS (run
  top-signoff-9, SIGNOFF FAIL with 24 checks passing). On the old views it missed setup by 18.8 ps and hold by 19.5 ps
  (run top-signoff-7). Flat timing with the slices: setup -56.9 ps on a path from the crossbar into a slice and hold
  -90.2 ps at SS at the input ``emit_ready`` and the L2 read-data inputs (run top-signoff-9). A third round, routing
  only the nets it changes, estimated +10.1 ps of setup and +8.1 ps of hold on the old views; its route did not run to
  the end (run top-eco-5).
* The slice's only open sign-off item is its size, 66,175 cells against 66,000 (run slice-signoff-7, SIGNOFF OPEN with
  26 checks passing). Its detailed route missed setup by 90.0 ps on one path group, with 22 pins over the slew limit
  and 8 register clock pins at 62.8 ps (run slice-signoff-3); the incremental ECO round and a route of its clock root
  net after it (runs slice-eco-5 and slice-eco-6) met slack (output setup +4.4 ps, hold +7.3 ps), the slew limits
  and port skew (45.7 ps at SS against 46.9 ps) in that run.
* The slice's views are written with no driver on any port since commit 6402dcf (run slice-views-1); the top's figures
  above from run top-signoff-9 on come from those views.
* The top's static drop reads 1.08% (VDD) and 0.66% (VSS) with the strap pair over each slice column (0.62% and 1.24%
  on the old views), and its layout passes the sign-off command's drc, lvs and routing checks (runs top-signoff-5,
  top-signoff-7 and top-signoff-9).
* The port registers' 250 ps target (Design review, B3) is not met: the top's registers sit near 780 ps at SS, and a
  branch for the port registers alone came no earlier than 475 ps and cost 354 ps of setup at the emit lane gates,
  whose enables come from later registers (run top-cts-3).
* The figures still marked not yet measured above.
* The key of a NaN centroid is undefined until the B0 revision.
