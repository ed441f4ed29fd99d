top-cts-3: the top's clock tree in the raised spine
===================================================

Commands: ``make FLOW_THREADS=5 bvh_sort-cts`` on top-place-7 (early views of the slice, whose insertion is 373.8 ps
at SS, the middle of its clock tree path), with ``flow/cts.tcl`` first in a trial form with an early branch for the
port registers, then as committed.

Early branch for the port registers (trial)
-------------------------------------------

The review's finding B3 asks for the ``l2_*`` and ``emit_*`` registers at 250 ps or less at SS. The trial took the
302 flops and 2 clock gates that those ports reach through buffers off the clock root before the tree, hung them under
a buffer of their own, and put that buffer's input back on the clock port once the tree was built::

    port registers on the early branch: 302 flops, 2 clock gates
    early branch flops: 302 at 474.6 to 562.8 ps, median 511.2 (SS)

The branch came no earlier than 475 ps. Its buffers were not examined; it held the two emit lane gates, whose own
branches the tree builder balances with delay buffers. The gates' enables come from the emit stage's own registers, clocked some 300 ps later, so setup repair
started from -354.5 ps at 636 endpoints::

    0* |  ... | -354.511 |   -71250.2 |  -107606.2 |    636 | u_emit_stage.g_port_lane\[1\].u_lane_gate.u_icg/ENA

The emit stage's port enable would have to come from registers on the same branch, which is an RTL change. The trial
was stopped and removed, and B3 stays open.

Committed stage
---------------

The clock gates now stay where the tree builder puts them, as in the slice (slice-cts-3).

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-2 (56.43 um spine, gates moved)
     - top-cts-3
   * - the top's registers at SS, before the slices' delay
     - 561 to 924 ps
     - free 500 to 620 ps (median 575), gated 500 to 619 ps (median 554)
   * - slices' clock pins, through their own chains
     - 297.5 to 325.9 ps
     - 295.6 to 356.6 ps
   * - delay ahead of the register tree
     - 3 BUFx12
     - 6 BUFx12 (latest slice 4.0 ps after its registers)
   * - hold buffers
     - 5,383
     - 464 (461 endpoints)
   * - setup WNS / TNS after repair (ps)
     - -89.5 / -775.1
     - -32.9 / -441.2
   * - hold WNS after repair (ps)
     - +8.0
     - +10.0
   * - run time
     - 1,188 s
     - 593 s on 5 threads, 2.7 GB

The apb_clk registers (from 279 ps) are among the free flops of the first row. The slices' own insertion puts them
about 670 to 730 ps after the clock port, later than the register tree, so the tree is delayed by six buffers and the
top's registers end near 780 ps. The worst setup paths are still the L2 read data inputs of top-place-7 (-32.9 ps at
``u_l2_reader.bnd_data[194]``). Setup and hold are the worst of SS and FF with placement parasitics.

Not met: the 250 ps target for the port registers (B3). The skew between the top's registers and the slices is set
against the early views; the routed slice's views are read from the top's global route on.
