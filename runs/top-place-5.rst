top-place-5: the top on the committed flow
==========================================

Commands: ``make FLOW_THREADS=4 SLICE_VIEW_STAGE=3_place bvh_sort-place bvh_sort-image`` in a separate build with the
files of commit 1823553, which adds top-place-4's changes, with the slice's views from slice-place-5. Against top-place-4, global
placement is now timing- and routability-driven (commit 726283c). Placement took 1,599 s (global placement 1,369 s)
and 2.3 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-3
     - top-place-4, run 5
     - top-place-5
   * - WNS at SS (ps)
     - -317.3
     - -22.3
     - +6.4
   * - TNS at SS (ps)
     - -5,231
     - -113.5
     - 0
   * - placed cells
     - 100,028
     - 101,007
     - 99,831
   * - scan flops
     - 12,242
     - 
     - 12,246
   * - SLVT share
     - 22.8%
     - 27.5%
     - 24.2%
   * - utilization (slices as macros)
     - 88.7%
     - 88.7%
     - 88.6%

A run of the same flow on top-place-3's files (the old floorplan, pins and RTL) gave -146.6 ps, so the timing-driven
placer alone recovers about half of the old worst path, and the floorplan, register and RTL changes of top-place-4
the rest. The top now meets the placement target of -47 ps at SS. The spine is still 56 um tall for about 100,000
cells of the top's own logic (picture in doc/images); its routing is not yet tried.
