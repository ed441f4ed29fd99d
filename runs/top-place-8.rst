top-place-8 and top-cts-4: the reorder buffer in the spine's north half
======================================================================

Commands: ``make FLOW_THREADS=5 bvh_sort-cts`` at commit fc416a8 (synthesis again, since the make files changed,
then floorplan, placement and clock tree), on the slice's early views of slice-cts-3.

The reorder buffer's macros now stand 6.48 um below the spine's north edge. With them flush against the slice above,
the grid stage stopped::

    [WARNING PDN-0178] Remaining channel (95.2560, 170.6310) - (99.1980, 220.3290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

because the macros' pin channel was closed on three sides. The L2 data registers now lie at the spine's south edge
(y = 132 to 143 um for the worst bits, against a median of 200.6 um in top-place-7), but the L2 inputs still miss.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-7 / top-cts-3
     - top-place-8 / top-cts-4
   * - placed WNS / TNS at SS (ps)
     - -47.5 / -513.0
     - -50.0 / -269.7
   * - placed cells
     - 100,072
     - 100,135
   * - register groups after the tree, SS
     - free 500 to 620 ps, gated 500 to 619 ps
     - free up to 606 ps (median 578.4), gated 511.5 to 639.1 ps (median 543.7)
   * - delay ahead of the register tree
     - 6 BUFx12
     - 6 BUFx12 (latest slice -0.3 ps against its registers)
   * - hold buffers
     - 464
     - 363 (345 endpoints)
   * - WNS / TNS after the tree's repair (ps)
     - -32.9 / -441.2
     - -35.1 / -292.4
   * - hold WNS (ps)
     - +10.0
     - +9.7
   * - run time on 5 threads
     - 1,427 s and 593 s
     - 1,039 s and 402 s

The worst path after the tree shows where the L2 inputs lose. The port budget counts from a register near the
inputs (``u_l2_reader.id_final[4]``, 755.7 ps at SS with the late derate), while the capturing register is taken at
689 ps with the early derate, and no reconvergence credit is given to the input's reference path::

     755.7 ^ u_l2_reader.id_final[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     470.0 1225.7 ^ input external delay
     124.7 1350.4 ^ l2_rdata[133] (in)
      74.3 1424.7 ^ wire14551/Y (BUFx12f_ASAP7_75t_R)
      44.5 1469.2 ^ input80/Y (BUFx2_ASAP7_75t_SL)
      80.6 1549.8 ^ place14063/Y (BUFx2_ASAP7_75t_R)
    1626.4 ^ u_l2_reader.bnd_data[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -35.1   slack (VIOLATED)

About 65 ps of this is the 5% derate on two 700 ps clock paths. The top's clock latency is set by the slices: their
pins are reached 295 to 353 ps after the clock port, and their own insertion adds 373.8 ps, so the register tree waits
six buffers. The L2 inputs are left to the repair at global route, which reads the routed slice's views.
