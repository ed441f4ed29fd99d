top-place-7: the top in the 90.72 um spine
==========================================

Commands: ``make FLOW_THREADS=5 bvh_sort-place`` at commit d9c7bef, on the early views of the slice
(slice-cts-3's database, ``make sort_slice-early-views``). A first placement on views of the placed slice (``SLICE_VIEW_STAGE=3_place``,
before the view split) gave nearly the same figures (WNS -49.7 ps, 100,170 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-6 (56.43 um spine)
     - top-place-7
   * - WNS / TNS at SS (ps)
     - +15.4 / 0
     - -47.5 / -513.0
   * - placed cells
     - 99,816
     - 100,072
   * - scan flops
     - 12,246
     - 12,246
   * - SLVT share
     - 24.3%
     - 24.2%
   * - cells, taps and macros over the core
     - 88.6%
     - 79.1%
   * - the top's cells over its rows
     - 
     - 13,004 of 54,390 um2 (23.9%)
   * - run time
     - 1,489 s on 8 threads
     - 1,427 s on 5 threads (global placement 1,212 s), 2.6 GB

The 88.6% of top-place-6 counts the slices as used area, so it said little about the spine. Its cells took about a
third of the old spine, as they take a quarter of the new one (Design review, finding B5).

The misses are the L2 read data inputs. Their registers (``u_l2_reader.bnd_data``) were placed at y = 139 to 212 um,
median 200.6 um, about 70 um up the spine around the reorder buffer's macros, which stood in its middle. The pins are
on the die's south edge, so each input crosses the south-west slice on M7 and then most of the spine::

     470.0  470.0 ^ input external delay
     138.0  608.0 ^ l2_rdata[181] (in)
      83.2  691.1 ^ input133/Y (BUFx2_ASAP7_75t_R)
     ...
      13.9  895.6 ^ u_l2_reader.bnd_data[181]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -49.7   slack (VIOLATED)

The macros now stand against the spine's north edge, so that the L2 front end can lie along its south edge (run
top-place-8).
