slice-cts-3: the slice's clock tree without moved gates, SRAM pins on their own buffers
========================================================================================

Commands: ``make FLOW_THREADS=8 sort_slice-cts`` on slice-place-6, twice, and three probes of ``flow/cts.tcl`` cut
after the tree (run by ``openroad`` on the same placement, writing nothing).

The sign-off run of the old tree (slice-signoff-1) failed its clock check in two ways: the gated port registers sat
about 125 ps after the free ones, and 41 registers whose leaf nets also carried an SRAM clock pin (25 fF) saw a
178.6 ps clock slew at TT.

SRAM clock pins
---------------

Each SRAM clock pin now gets a BUFx6f of its own, placed at the pin and fed from the net above the leaf of its
nearest flop, so no register shares a leaf with a macro. The 16 buffers hang on five different tree nets, for
example::

    g_bank\[4\].u_bank.u_key_ram.u_ram/clk on its own buffer from clknet_6_29__leaf_clk_regs, beside g_bank\[4\].u_bank.read_data\[83\]$_DFF_P_

Clock gates
-----------

The first run kept the gates' move onto the register tree and added a step that measured each gate's delay to its
flops and moved it to the level at which its flops would land on the free flops' median. It moved 98 gates and
changed nothing::

    gated branches: free flops' median 473.4 ps; gated means 495.6 to 663.3 ps (median 633.2) before,
    498.7 to 668.7 ps (median 636.3) after 98 moves (SS)

A probe printed the path up from a gate. The levels chosen were high in the tree, and the gates of a whole bank
landed on one of them (``clkbuf_3_0_0_clk_regs`` at 407 ps, its gate pins 98 um away at 504 ps), so the extra load
and wire ate the gain, as the gate-raising trial of slice-cts-2 had found. The same probe showed what the tree
builder itself does when the gates are left where it puts them: it places delay buffers ahead of the gates' branches
(``delaybuf_6_clk``, ``delaybuf_7_clk``) to match the register tree. Measured right after the tree::

    free flops   5,143, 444.8 to 498.1 ps, median 467.4 (SS)
    gated flops 10,880, 402.6 to 493.5 ps, median 448.9 (SS)

Both moving steps were removed, and the stage now only reports the two groups.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-cts-2 (old outline, gates moved)
     - slice-cts-3
   * - free / gated flops, median at SS (ps)
     - 408 / 533 (at sign-off, slice-signoff-1)
     - 467.5 / 449.4
   * - spread of all flops at SS (ps)
     - 
     - 400.5 to 498.0
   * - hold buffers
     - 5,390 (3,354 endpoints)
     - 5,571 (1,553 endpoints)
   * - setup / hold WNS after repair (ps)
     - -20.8 / +9.9
     - +1.5 / +9.4
   * - run time
     - 391 s
     - 208 s on 8 threads (repair 103 s), 1.7 GB

Setup and hold are the worst of SS and FF with placement parasitics. The worst setup path runs from a bank's read
register into the offset table (``g_bank[7].u_bank.read_data[94]`` to ``u_offset_table.stage_equal``, +1.5 ps). At FF
the SRAM clock pins come late against the write-slot flops that feed them, by up to 88 ps::

     191.60 source latency g_bank[0].u_bank.g_slot[7].word[75]$_DFF_P_/CLK ^
    -279.59 target latency g_bank[0].u_bank.u_key_ram.u_ram/clk ^
     -95.99 hold skew

so most hold buffers sit on the macros' data inputs. Not checked here: the clock-pin slew and port skew at sign-off,
which need the routed slice (slice-route-3 and its sign-off).
