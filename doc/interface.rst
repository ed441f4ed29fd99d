BVH key and sort engine: interface
==================================

The engine has four interfaces: an AXI4 read port on L2, a 256-bit valid/ready output to the hierarchy emitter, APB3
registers and scan. The L2 port and the output run on ``clk``, the registers on ``apb_clk``. Outputs come straight
from flops, and inputs other than clocks, resets and scan go into a flop first. No port accepts a transfer while the
logic behind it is in reset.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 10 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 0.9375 ns, the L2 clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - west
     - register clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - west
     - register reset, active low
   * - ``l2_arvalid``
     - out
     - 1
     - clk
     - south
     - read address valid
   * - ``l2_arready``
     - in
     - 1
     - clk
     - south
     - read address ready
   * - ``l2_arid``
     - out
     - 4
     - clk
     - south
     - burst ID, 0 to 7 (bit 3 is 0)
   * - ``l2_araddr``
     - out
     - 40
     - clk
     - south
     - byte address of the burst's first beat, bits [4:0] are 0
   * - ``l2_arlen``
     - out
     - 8
     - clk
     - south
     - beats less one, 0 to 15
   * - ``l2_arsize``
     - out
     - 3
     - clk
     - south
     - always 3'b101 (32 bytes)
   * - ``l2_arburst``
     - out
     - 2
     - clk
     - south
     - always 2'b01 (INCR)
   * - ``l2_rvalid``
     - in
     - 1
     - clk
     - south
     - read data valid
   * - ``l2_rready``
     - out
     - 1
     - clk
     - south
     - read data ready
   * - ``l2_rdata``
     - in
     - 256
     - clk
     - south
     - two centroids
   * - ``l2_rid``
     - in
     - 4
     - clk
     - south
     - ID of the beat
   * - ``l2_rresp``
     - in
     - 2
     - clk
     - south
     - response, anything but 0 (OKAY) is an error
   * - ``l2_rlast``
     - in
     - 1
     - clk
     - south
     - last beat of a burst
   * - ``emit_valid``
     - out
     - 1
     - clk
     - north
     - output beat valid
   * - ``emit_ready``
     - in
     - 1
     - clk
     - north
     - emitter ready
   * - ``emit_data``
     - out
     - 256
     - clk
     - north
     - two sorted entries
   * - ``emit_last``
     - out
     - 1
     - clk
     - north
     - last beat of a build
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 8
     - apb_clk
     - west
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - west
     - 1 out of reset (no wait states), 0 during the APB reset
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - west
     - error response, only for a refused START
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 20
     - shift
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - west
     - chain outputs, 0 in the RTL before stitching

Port timing assumes a BUFx4_ASAP7_75t_R driver and a 5 fF load on each port. Outside delays are 470 ps on ``l2_*``,
375 ps on ``emit_*`` and 4 ns on ``apb_p*``, in mode ``func``.

L2 read port
------------

A centroid is 16 bytes, little endian: x, y and z as FP32, then a word that is ignored. Beat j carries centroid 2j in
bits [127:0] (x in [31:0], y in [63:32], z in [95:64]) and centroid 2j+1 in bits [255:128]. The base address is 32-byte
aligned and the array is ceil(N/2) beats long. When N is odd the upper centroid of the last beat is ignored.

A build reads the array twice, first for the bounds and then for the keys, and the second read starts only after the
first has ended. Within a read the bursts go out in address order. A burst has
``ARLEN = min(15, beats_left - 1, beats_to_4KB_boundary - 1)``, so it never crosses a 4 KB boundary or reads past the
array. For example, N = 33 at base 0x00_0000_0F20 is 17 beats, read as a burst of 7 beats (ARLEN 6) at 0xF20 and one
of 10 beats (ARLEN 9) at 0x1000. N = 4,096 at an aligned base is 128 bursts of 16 beats.

Up to 8 bursts are outstanding, each on a different ID from 0 to 7, and the order in which IDs are used is free. An ID is
used again only after the last beat of its previous burst has arrived and, in the key read, has left the reorder
buffer. The bounds read takes beats in any return order. The key read restores address order in the reorder buffer.
Each beat has room reserved before its address is issued, so ``l2_rready`` is 1 whenever a beat is outstanding and
the L2 is not held off. When nothing is outstanding its value is free.

Any beat with ``l2_rresp`` other than OKAY, in either read, sets ERROR. The reader then issues no new address, and no
address is first presented later than the first clk edge after the errored beat is accepted. An address already
presented stays valid until accepted, the outstanding beats are accepted and dropped, and the build ends with no
output at all (no emit beat). The data of an errored beat is never used. A beat on an ID with nothing outstanding,
or ``l2_rlast`` on the wrong beat, breaks the protocol, and the outcome is not specified.

Output stream
-------------

Each beat carries two entries in sorted order. Lane j is ``emit_data[128j +: 128]``, lane 0 holding the earlier entry.

.. list-table::
   :header-rows: 1

   * - Lane bits
     - Field
   * - [63:0]
     - key
   * - [95:64]
     - primitive ID
   * - 96
     - lane valid
   * - 97
     - first beat of a build
   * - [127:98]
     - 0

A build sends ceil(N/2) beats with ``emit_last`` on the last. Bit 97 is set in each valid lane of the first beat.
Lane 1 of the last beat is not valid when N is odd. An invalid lane has bit 96 at 0, and its other bits carry no
meaning. For N = 1 the single beat has lane 0 valid with bit 97 set, lane 1 invalid, and ``emit_last``. Equal keys keep
index order. ``emit_valid`` and ``emit_data`` hold until ``emit_ready`` (AXI-Stream rules), except at a core reset.

``emit_valid`` may drop between the beats of a build. The following figures hold with ``emit_ready`` held at 1 for the
whole drain. A 4,096-entry build then has 27 idle cycles over its 2,048 beats, 3 after its first 6 beats and 6 near the
end of each slice's entries. No such drain has more than 29 idle cycles or more than 8 in a row, and gaps longer than 6
cycles come only when the last slice in use holds fewer than 34 entries. Once ``emit_ready`` has been 0 during a drain,
the number and length of the drain's idle cycles are free.

The build ends, and its status toggle flips, at the second clk edge after its last beat is accepted. DONE rises once
that toggle has crossed into apb_clk. A core reset that falls before that edge counts as a core reset during a build
(Requests that meet).

Registers
---------

The registers are 32 bits wide at word addresses, with zero wait states. Reserved bits read 0 and ignore writes. Reads
never give PSLVERR. A write to a read-only register or to an unused address is ignored without error, and an unused
address reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 15 8 8 59

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W
     - 0
     - bit 0 START, a write of 1 starts a build. Reads 0.
   * - 0x04
     - STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3 CORE_RESET
   * - 0x08
     - ADDR_LO
     - RW
     - 0
     - bits [31:5] are base address bits [31:5], bits [4:0] read 0
   * - 0x0C
     - ADDR_HI
     - RW
     - 0
     - bits [7:0] are base address bits [39:32]
   * - 0x10
     - COUNT
     - RW
     - 0
     - bits [12:0] hold N, valid from 1 to 4,096. A write keeps ``pwdata[12:0]``, so 8,192 is stored as 0.
   * - 0x14
     - ID_BASE
     - RW
     - 0
     - added to the index to give the primitive ID, modulo 2^32
   * - 0x18
     - CONFIG
     - RW
     - 0
     - bit 0 KEY63, 0 for 30-bit keys (5 passes), 1 for 63-bit keys (11 passes)
   * - 0x1C
     - PASS_CYCLES
     - R
     - 0
     - bits [15:0], worst pass of the last completed build in clk cycles
   * - 0x20, 0x24
     - XLO, XHI
     - R
     - 0
     - x bounds of the last completed build, raw FP32
   * - 0x28, 0x2C
     - YLO, YHI
     - R
     - 0
     - y bounds
   * - 0x30, 0x34
     - ZLO, ZHI
     - R
     - 0
     - z bounds
   * - 0x38
     - CONFLICTS
     - R
     - 0
     - reserved for the conflict counter, reads 0 in this revision

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 10 15 75

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - a start handshake is in progress or the core is busy with a build
   * - 1
     - DONE
     - the last accepted build has ended. Set at its end, cleared by an accepted START.
   * - 2
     - ERROR
     - the last completed build had an L2 error response
   * - 3
     - CORE_RESET
     - the core is held in reset, by ``rst_n`` or while it waits for the L2 to go quiet

The bounds are the minimum and maximum under the total order of the Specification (Keys), so they can read -0 or a
NaN. ERROR, PASS_CYCLES and the bounds change only when a build ends. After a build that ended with ERROR, PASS_CYCLES
and the bounds hold no defined value.

Starting a build
----------------

Write ADDR_LO, ADDR_HI, COUNT, ID_BASE and CONFIG, then write 1 to CTRL. The APB side copies the settings into a
command register, and the core copies that when it takes the request. Poll STATUS until BUSY reads 0. DONE 1 then
means that the build completed, ERROR tells whether it had an L2 error response, and the next START may follow. DONE 0
means that a core reset ended the build or that an APB reset cleared or missed its status. A START is accepted exactly
when COUNT is 1 to 4,096 and a STATUS read at the same time would show BUSY 0 and CORE_RESET 0. An accepted START
clears DONE at once and sets BUSY. BUSY stays 1 until DONE is 1, unless a core reset ends the build or the build ends
during an APB reset. A START right after reset, with COUNT still 0, gets PSLVERR.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while BUSY (a build running or the handshake in progress)
     - PSLVERR, no effect on any register or on the build
   * - START while CORE_RESET reads 1
     - PSLVERR, no effect
   * - START with COUNT 0 or above 4,096
     - PSLVERR, no build, DONE unchanged
   * - write of 0 to CTRL
     - no effect, OKAY
   * - write to ADDR, COUNT, ID_BASE or CONFIG during a build
     - the register takes the new value at once and reads it back. The running build keeps the settings it copied,
       and the next START uses the new value.
   * - APB reset during a build
     - PREADY 0 during the reset, registers and status copies cleared to 0. The build completes and emits as usual.
       BUSY reads 1 after the reset while the core is busy. If the build ends at least 3 apb_clk cycles after the reset
       ends, DONE, ERROR, PASS_CYCLES and the bounds are captured as usual. If it ends before the last apb_clk edge of
       the reset, nothing is captured and DONE stays 0. In between, either happens.
   * - APB reset during a start handshake
     - the build either starts, with the settings the core copied, or does not. The order is free. Either way BUSY
       reads the truth once the reset ends.
   * - core reset during a build
     - the build ends without ``emit_last`` and DONE stays 0. ERROR, PASS_CYCLES and the bounds keep the last completed
       build's values. A STATUS read whose access phase starts 3 apb_clk cycles or more after ``rst_n`` falls shows
       CORE_RESET 1.
   * - core reset with L2 reads outstanding
     - a presented address stays valid until accepted, every outstanding beat is accepted (``l2_rready`` 1) and dropped,
       and the core stays in reset until none remain. No new address is issued.
   * - core reset while a START's handshake is in progress
     - the APB side drops the request, so no build starts, although the START itself may have completed without error.
       STATUS then shows CORE_RESET 1, BUSY 0 and DONE 0.
   * - core reset under back-pressure (``emit_ready`` 0)
     - ``emit_valid`` falls within one clk cycle of ``rst_n`` going low, without the beat being taken
   * - core reset right after a build's end
     - the build's status is captured as usual, because the status toggle and its values are cleared only by both
       resets together
   * - both resets together (overlap of 4 clk cycles or more)
     - everything is cleared, the L2 read tracking too, and ``l2_arvalid`` and ``l2_rready`` are 0 during the reset.
       ``rst_n`` and ``apb_rst_n`` must either overlap by at least 4 clk cycles, with a reset of the L2 port, or be at
       least 4 clk cycles apart, one rising at least 4 clk cycles before the other falls. Resets closer than that, in
       either way, are outside the interface, and the outcome is then free.
   * - error response in the bounds read or the key read
     - ERROR is set, reads stop, every outstanding beat is drained, no emit beat is sent, and DONE and ERROR rise
       together. The build ends, with its status toggle, at most 83 clk cycles after the last outstanding beat is
       accepted (13 after an error in the bounds read), because after an error in the key read the core waits for
       its key path to stay quiet for 64 cycles. DONE and ERROR follow up to 3 apb_clk cycles later, once the toggle
       has crossed its 2-flop synchronizer.
   * - more than one error response in a build
     - the same as one
   * - odd N
     - the last beat's upper centroid is ignored in the bounds and makes no entry, and the last output beat has lane 1
       invalid
   * - bounds read beats in any order or interleaved across IDs
     - the same bounds
   * - STATUS read in the cycle DONE rises
     - the read shows either the old or the new STATUS, and ERROR, PASS_CYCLES and the bounds are already the new
       build's when DONE reads 1

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - ``rst_n`` alone
     - ``apb_rst_n`` alone
     - both
   * - ``l2_ar*``
     - a presented address held until accepted, then ``l2_arvalid`` 0
     - unaffected
     - ``l2_arvalid`` 0
   * - ``l2_rready``
     - 1 while beats are outstanding
     - unaffected
     - 0
   * - ``emit_*``
     - ``emit_valid`` 0, no ``emit_last``
     - unaffected
     - ``emit_valid`` 0
   * - ``apb_*``
     - accesses complete, START gets PSLVERR
     - ``apb_pready`` 0
     - ``apb_pready`` 0

Because the outputs come from flops, an ``emit_*`` beat presented when ``rst_n`` falls may still be taken at the next
clk edge. The reset ends the build all the same, and DONE stays 0 even when that beat carried ``emit_last``.

The minimum lengths are 64 clk cycles and 6 apb_clk cycles (60 ns) for ``rst_n`` and 4 apb_clk cycles (40 ns) for
``apb_rst_n``, with both clocks running.

After ``apb_rst_n`` rises, ``apb_pready`` stays 0 until the reset synchronizer releases, at most 3 apb_clk cycles
later. An access in progress then completes with its normal effect. After ``rst_n`` rises, CORE_RESET reads 1 until
the core's release has crossed into apb_clk (longer if L2 beats are still outstanding), and a START in that time gets
PSLVERR.

Slice ports
-----------

``sort_slice`` is hardened and placed four times. Its inputs and outputs are registered in the slice, and again in
the top. Widths are for ``DIGIT_BITS`` = 6.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the top's synchronized core reset, used synchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four chains
   * - ``slice_count``
     - in
     - 11
     - entries held, 0 to 1,024, static during a build
   * - ``pass_mode``
     - in
     - 2
     - 0 IDLE, 1 LOAD, 2 SORT, 3 DRAIN, static during a phase
   * - ``src_half``
     - in
     - 1
     - half read in SORT and DRAIN (macro address bit 7). Writes go to the other half, and LOAD (``src_half`` = 1)
       writes half 0.
   * - ``cur_shift``, ``next_shift``
     - in
     - 7 each
     - bit index of this pass's digit, and of the next pass's digit for the histogram
   * - ``pass_start``
     - in
     - 1
     - pulse, start reading in SORT or DRAIN
   * - ``hist_clear``, ``hist_read``
     - in
     - 1 each
     - pulses, zero the histogram, or stream it out over 8 cycles
   * - ``hist_valid``, ``hist_data``
     - out
     - 1, 88
     - cycle k carries bins 8k to 8k+7, bin j at ``[11*(j%8) +: 11]``
   * - ``offset_valid``, ``offset_data``
     - in
     - 1, 96
     - 8 cycles, same grouping, 12-bit starting global position of each bin for this slice
   * - ``enq_valid``, ``enq_dest``
     - out
     - 2, 2 x 5
     - entries queued this cycle, lane 0 first, with ``{dest slice, dest bank}``. 0 in DRAIN.
   * - ``grant_valid``, ``grant_queue``, ``grant_two``
     - in
     - 1, 2, 1
     - grant of the first one (``grant_two`` 0) or two entries of one queue. The queue is 0 in DRAIN.
   * - ``out_valid``, ``out_entry``, ``out_pos``
     - out
     - 2, 2 x 96, 2 x 12
     - granted entries, lane 0 older, ``{key, id}`` with the key in [95:32], global destination position (in DRAIN
       the local index alone, so that bits 11:10 keep every drained entry in queue 0)
   * - ``in_valid``, ``in_entry``, ``in_pos``
     - in
     - 2, 2 x 96, 2 x 10
     - entries from the crossbar or the key loader, local position ``{row, bank}``
   * - ``credit_return``
     - out
     - 8
     - bank b handed one write-queue entry to its macros this cycle
   * - ``busy``
     - out
     - 1
     - reads in flight, store not empty, a write queue not empty or input pipeline valid
   * - ``store_level``
     - out
     - 6
     - queue store occupancy, for debug

Inside a slice, requests meet as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two arriving entries for one bank in a cycle
     - both enter that bank's write queue, lane 0 first. The allocator's credits guarantee room. The order of writes
       to different positions is free, because each entry carries its position.
   * - read and write to one bank in a cycle
     - the read goes first and the write waits in the queue. They are in different halves.
   * - two entries of one digit resolved in a cycle
     - the first takes ``T[d]``, the second ``T[d] + 1``, and the bin advances by 2
   * - two histogram increments to one bin in a cycle
     - the bin advances by 2
   * - queue store full
     - the read sequencer stalls, counting reads in flight, so the store never overflows
   * - odd ``slice_count``
     - the last read cycle carries one entry, in lane 0
   * - grant of two entries when the queue holds one
     - not allowed, the allocator's copy prevents it
