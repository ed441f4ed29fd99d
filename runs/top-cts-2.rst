top-cts-2: the top's clock tree against the routed slice
=========================================================

Commands: ``make FLOW_THREADS=8 bvh_sort-cts`` on top-place-6, and probes of flow/cts.tcl that stop before the repair
(the same script cut at its repair step, run by ``flow/run_stage.sh`` in a scratch build on the same placement). The
slice's views are those of top-place-6, whose clock tree path is 317.7 to 550.5 ps at SS and 181.4 to 336.3 ps at FF.
Times below are at SS unless marked.

Four ways of clocking the slices were tried.

.. list-table::
   :header-rows: 1

   * - slices' clock pins
     - top's clock latency
     - hold before repair (FF)
     - outcome
   * - on the tree as macro sinks, balanced by the tree builder to the view's insertion (placement with the wrong
       pre-tree latency of top-place-6)
     - 384.9 ps (u_slice0/clk) to 1,287.3 ps, 133 delay buffers
     - 
     - 17,752 hold buffers, then setup -318.6 ps (TNS -9,684 ps)
   * - on the clock port's net (commit 07cc72e)
     - slices 980 ps at FF
     - -288.0 ps at ``u_slice0/in_entry[152]``, 4,657 endpoints, TNS -344,710 ps
     - stopped by RSZ-0060 after 21,082 hold buffers
   * - straight on tree nets chosen by arrival
     - tree stages loaded by the slices at 97 to 117 ps
     - -208.9 ps (TNS -175,718 ps)
     - probe only
   * - own buffer chains from the tree, register tree delayed to match (this commit)
     - slices' pins 297.5 to 325.9 ps, their facing registers 725.7 to 795.5 ps
     - -166.3 ps (TNS -107,247 ps), setup -189.8 ps
     - full stage: 5,383 hold buffers, setup -89.5 ps (TNS -775.1 ps), hold +8.0 ps

The port's net was the first fault. The script joined the slices to the net above their nearest register's whole
tree, which is the clock port's own net, so the port drove a wire across the die to four slices::

    559.7  559.7 ^ clk (in)                  (launch, top register)
    980.4  980.4 ^ clk (in)                  (capture, u_slice0/clk)
    -288.0   slack (VIOLATED)

Each slice now gets a chain of BUFx12 from the tree, one every 80 um, taken from the lowest tree net at which the
slice's pin arrival plus half its clock tree path (434.1 ps) does not pass the mean arrival of the registers that face
it (found through buffers and inverters from its pins). All four needed the top of the tree, three buffers from the
port, and still came 33 to 63 ps late, so the register tree is delayed by BUFx12 stages until the latest slice is
within 15 ps (three stages in the last probe)::

    u_slice0/clk at 325.9 ps, plus the slice's 434.1 ps, against 795.5 ps at the registers facing it (SS)
    u_slice2/clk at 299.7 ps, plus the slice's 434.1 ps, against 725.7 ps at the registers facing it (SS)

The full stage (``make FLOW_THREADS=4 bvh_sort-cts``, 1,188 s, 2.5 GB) with this scheme wrote the top's first
tree database. Setup repair took the worst path from -189.8 ps (a clock gate's enable in the allocator) to -11.5 ps,
and the hold repair that followed, allowed to cost setup, left -89.5 ps (TNS -775.1 ps), worst of SS and FF with
parasitics estimated from the placement. The worst path now runs from the top-level register ``out_valid[3]`` to the emit stage's buffer
(``u_emit_stage.g_buffer[6].beat[194]``). Hold is +8.0 ps.

With the slices balanced, the worst hold misses are inside the top's own tree. Neighbouring quantizer registers, a scan
path from Q to SI, sit under different branches whose stages reach 78 to 110 ps::

     110.3  577.4 ^ clkbuf_5_26_0_clk_regs/Y (BUFx12_ASAP7_75t_R)
      78.4  655.8 ^ clkbuf_leaf_161_clk_regs/Y (BUFx12_ASAP7_75t_R)
    -171.5   slack (VIOLATED)   g_axis[2].u_quantizer.s5_carry[27] to s5_sum[27]/SI

The top's registers lie in the spine, 56 um tall and most of the die wide, at 88.6% utilization, and its tree reaches
them at 561 to 924 ps at SS (a spread of 363 ps). A probe with ``-distance_between_buffers 60`` and
``-sink_clustering_max_diameter 40`` was worse (hold -207.5 ps, TNS -117,871 ps; setup -223.9 ps) and was dropped.

Global route of this tree was started at the stop (``make bvh_sort-grt``); its figures, if any, are in the closing
note, not here. Not done: detailed routing of the top. The next fix is the top's own tree in the spine: a trunk along the spine with taps every
few tens of microns (an own trunk, with ``clock_tree_synthesis -clk_nets`` on the tap nets), so that neighbouring
registers share a branch, and scan chains stitched within a leaf. The port registers' 250 ps target of the
architecture can't be met on a tree that starts at 560 ps; it needs the separate early branch of the review's finding
B3.
