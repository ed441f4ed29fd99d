slice-cts-2: clock tree on the grouped chains
=============================================

Commands: ``make FLOW_THREADS=8 sort_slice-cts`` on slice-place-5, twice: once with a trial step that raised each
clock gate further up the register tree (not kept), then with the clock stage as committed (gates two levels above
the leaves, as in slice-cts-1).

Trial: gates raised by their branch depth
-----------------------------------------

A gate's registers are clocked a gate delay and a branch later than the free registers near them. The trial raised
each gate by the depth of the branch below it (up to three levels), as far as the slack at its enable allowed, which
left 29 gates in place and raised 75. The nets higher in the tree then carried the raised gates and their wires
(``clkbuf_1_0_0_clk_regs`` drove 34 loads, 87.5 fF, slew 133 ps, and the level below took 102 and 138 ps), so the
tree slowed and spread: free registers at 614 ps and the SRAM clock pins late. Hold repair inserted 11,280 buffers
at 2,828 endpoints, many in front of SRAM data pins, and setup ended at -169.0 ps (TNS -11,926 ps)::

    Startpoint: g_bank[4].u_bank.queue_head[0]$_SDFF_PN0_
    Endpoint: g_bank[4].u_bank.u_key_ram.u_ram   (wd_in[41], behind 14 hold buffers)
                            -169.0   slack (VIOLATED)

This agrees with slice-cts-1, where every gate moved to three or four levels gave a worse tree, so the step was
dropped.

Committed stage
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-cts-1 (slice-place-4)
     - slice-cts-2 (slice-place-5)
   * - hold buffers
     - 10,364
     - 5,390 (3,354 endpoints)
   * - setup WNS after repair (ps)
     - -14.9
     - -20.8
   * - setup TNS after repair (ps)
     - -57.4
     - -544.2
   * - hold WNS after repair (ps)
     - -94.7
     - +9.9
   * - run time
     - about 8 min
     - 391 s

Grouping the chains by clock gate halved the hold buffers, and on scan inputs they fell from 8,400 to about 100
(count in the trial's database, whose tree was otherwise worse). Setup and hold are the worst of SS and FF with
placement parasitics; the worst setup path runs from the read sequencer's pair copy into the offset table
(``u_offset_table.hot_second[27]``).

The SRAM clock pins hang on leaf nets of nearest free flops, and a leaf that carries one is slow: at FF the key
macro of bank 0 is clocked at 407 ps against 202 ps at the read sequencer's request register, so the macros' inputs
take most of the remaining hold buffers. A buffer of its own for each SRAM clock pin, one level up, is the next fix.
