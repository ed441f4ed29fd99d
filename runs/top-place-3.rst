top-place-3: the top after the RTL changes of commit 4c944ac
============================================================

Commands: ``make SLICE_VIEW_STAGE=3_place bvh_sort-place`` on 4 threads at commit 4c944ac (the allocator, L2,
emit and grid_setup changes, and the slice's registered gate enables of 7722f7b), with the slice's views from its
placement (slice-place-4). Placement took 523 s and 1.7 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2 (100 ps scan budget, uncommitted then)
     - top-place-3
   * - WNS at SS (ps)
     - -162.6
     - -317.3
   * - TNS at SS (ps)
     - -27,641
     - -5,231
   * - placed cells
     - 86,209
     - 100,028
   * - scan flops
     - 11,790
     - 12,242
   * - SLVT share
     - 26.2%
     - 22.8%
   * - utilization (slices as macros)
     - 88.1%
     - 88.7%

Total negative slack fell by a factor of five and only ten endpoints still fail, but the worst path got worse. It is
one wire, not logic::

    Startpoint: u_lane_allocator.variant[60]$_SDFF_PP1_
    Endpoint: u_lane_allocator.grant_valid[0]$_SDFF_PP0_
       wire694/Y (BUFx10)    36.8 fF          35.0
       _146510_/Y (AOI21x1)  slew 106.5      159.3
       wire642/Y (BUFx12)    41.7 fF          48.7
       grant_valid[0]/D      slew 491.2      162.6
                            -317.3   slack (VIOLATED)

The top's own logic is now 100,028 placed cells against the 36,000 that the spine was sized for (97,447 at
synthesis), so the 56 um spine is full and the allocator spreads along it. The grant register for slice 0 sits by
the slice's port group, some 200 um from the logic that feeds it. The other failing endpoints are the L2 port paths
(-64.5 to -109.5 ps): the port buffers stand in the spine, because no row lies under the L2 pins over the south-west
slice, and a BUFx2 drives the 140 um to each pin (184 ps slew at ``l2_arvalid``).

Next fixes: a spine sized from this cell count, placed grant registers with the allocator near the port groups'
meeting point, and larger port buffers on the L2 and emit pins. The run went on to the clock tree and routing as
it stands, for the first full pass.
