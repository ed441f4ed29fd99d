slice-cts-1: the slice's first clock trees
==========================================

Commands: ``make sort_slice-cts`` on 8 threads, and probe sessions that ran the stage's script up to the end of the
tree and then read the timer (4 threads each). Placement was slice-place-3 (commit 687baa3) for the first tree and
the probes, and slice-place-4 (commit 7722f7b, the RTL change below) for the stage runs after it.

First tree
----------

With the clock gates left where the tree builder puts them, the builder made two trees below the clock port: one of
depth 2 to 3 for the 104 gates, and one of depth 6 to 7 (447 leaf buffers) for the 5,257 free flops. Every gate's
enable then lost 300 ps::

    Startpoint: u_scatter_queues.free_head[1]$_SDFF_PN0_   (clock arrives at 453.5 ps)
    Endpoint: u_scatter_queues.g_slot[13].u_slot_gate.u_icg (clock arrives at 155.1 ps)
                            -327.9   slack (VIOLATED)

Setup failed at 5,343 endpoints (TNS -333 ns) before repair. The worst were the queue store's 32 gates (-328 ps), the
banks' data gates (-255 ps, whose enable carries the slice's reset) and the banks' slot gates (-156 to -233 ps), then
the store's data bits (-125 ps), since the gated flops were clocked about 150 ps ahead of the free ones.
``-balance_levels`` changed nothing (the tool reports it as obsolete), and larger sink clusters (30 sinks, 60 um) made
it worse (-343 ps, hold -234 ps).

Gates moved onto the register tree
----------------------------------

The clock stage now moves each gate, with the branch built below it, onto the register tree a given number of buffer
levels above the leaves nearest to it, and removes the gates' old tree. Latency at SS, before repair (pre-change RTL
for levels 1 and 2, new RTL for 3 and 4):

.. list-table::
   :header-rows: 1

   * - levels above the leaves
     - free flops, median (ps)
     - gated flops, median (ps)
     - SRAM clock pins, median (ps)
     - setup WNS before repair (ps)
   * - 1
     - 422.0
     - 517.5
     - 469.3
     - -173.7
   * - 2
     - 424.1
     - 478.4
     - 489.0
     - -209.6
   * - 3
     - 414.7
     - 466.7
     - 533.5
     - -167.5
   * - 4
     - 479.0
     - 453.5
     - 590.7
     - -270.1

Hung higher, the gates load the upper levels of the tree and slow the free flops too, so two levels were kept. At FF
the gated flops are still 114 ps later than the free ones with two levels: the gate's own delay (57 ps) and a
three-level branch below it for 108 sinks. The worst paths at levels 1 and 2 were still the queue store's slot
enables, whose free-list read and decode take about 900 ps, so the RTL was changed (commit 7722f7b): the store now
registers its slot enables and data and writes one cycle later, and each bank registers the reset term of its gates.
The bench still gives pass_cycles 640.

Removing the old gate tree's buffers inside the session crashed the repair that followed (signal 11 in
``repair_design``, in the timer's view of a deleted pin), so they are removed just before the database is written.

Stage run on the new RTL
------------------------

Placement of the new RTL (slice-place-4) gave WNS -25.0 ps, TNS -390.3 ps, 73,952 cells, 16.0% SLVT and 46.7%
utilization. The clock stage, with the gates two levels above the leaves, then repaired setup to +0.3 ps at 257
endpoints, but hold needed 10,364 buffers (+3.8% of cell area) and still ended at WNS -94.7 ps, TNS -5,174 ps, worst
on scan inputs of the store's gated flops fed from free flops. After hold repair, setup read WNS -14.9 ps, TNS
-57.4 ps.

Reading the routing log of that database showed that ``scan_en`` had no buffer tree: it drove 16,118 pins from the
port, because case analysis holds it in the functional SDC, and neither ``buffer_ports`` nor ``repair_design`` touches
a held net. The clock stage now releases it for its electrical repair. The routing run was stopped and the clock stage
repeated.

Next fix
--------

The skew between gated and free flops is what costs the hold buffers. A stronger gate cell, or a branch of fewer
levels below each gate, would take most of it away.
