top-place-4: the top's grant and port paths
===========================================

Commands: ``make FLOW_THREADS=4 SLICE_VIEW_STAGE=3_place bvh_sort-place bvh_sort-image`` in a separate build, on
the flow of commit dc97bed (global placement neither timing- nor routability-driven), with the slice's views from
its placement, five runs in turn. Run 5 is the state that was kept; top-place-5 repeats it on the committed flow.

Causes, from top-place-3's paths and picture:

* The L2 and emitter port buffers were not in the spine. They were legalized in the 12 um gap between the southern
  slices (``output603`` at x = 325 um, y = 4 um), about 90 um from their pins and 240 um from their registers, and a
  BUFx2 drove that wire. The gaps between the slice columns now have no rows outside the spine
  (flow/bvh_sort/floorplan.tcl), so the buffers land at the spine's edge above their pins.
* The allocator's registers sit east of the keep-out (mean x about 545 um), and the grant registers were drawn to the
  slices' grant pins near x = 250 um. Synthesis had also folded the emit stage's DRAIN grant into the allocator's
  wavefront logic, whose merge gate then sat by the emit stage (x about 310 um), so the wavefront crossed the spine
  twice. Both sides' grants are now kept as nets of their own (rtl/lane_allocator.sv), and the 16 grant and 32
  credit registers are fixed a quarter of the way from the allocator towards the emit stage after the first
  placement (flow/bvh_sort/pins.tcl). A quarter, because the emit stage's grant is ready about 240 ps earlier than
  the allocator's; at half way the worst path was -47.7 ps.
* Three controls crossed about 290 um of spine to every lane: the allocator's pass start and enable, and the
  crossbar's modes. Each unit now takes a local copy a cycle late. They clear or switch only between phases, when no
  entry is on its way, and the bench passed its 11 runs with pass_cycles 640, torus 619 and shuffled 636 unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT
   * - top-place-3
     - before
     - -317.3
     - -5,231
     - 100,028
     - 22.8%
   * - 1
     - gap rows removed; request, variant and grant registers fixed at the centreline
     - -337.5
     - -77,389
     - 101,962
     - 25.3%
   * - 2
     - grant registers fixed at the allocator instead
     - -142.3
     - -481.1
     - 100,172
     - 22.6%
   * - 3
     - grants kept apart, local pass start, grant and credit registers half way
     - -47.7
     - -505.6
     - 96,791
     - 23.1%
   * - 4
     - crossbar's local modes, registers a quarter of the way
     - -17.4
     - -159.9
     - 99,709
     - 24.7%
   * - 5
     - allocator's local enable
     - -22.3
     - -113.5
     - 101,007
     - 27.5%

Run 1 shows that fixing registers at the port groups' meeting point does not move the allocator with them: its
request paths stretched to about -580 ps. Run 5 was kept over run 4, as it removes run 4's worst path (the clear from
``pass_mode``) and has less negative slack in total. In run 5, 22 endpoints fail by up to 22.3 ps: 12 in the bounds
tree (from ``beat_id``), 6 in the allocator and 4 in the L2 reader (the reorder buffer's ``emit_upper`` select).
Repair reaches about +0.4 ps before detailed placement, and legalization gives back about 20 ps.

Not done: the allocator itself still lies east of the keep-out rather than at the port groups' meeting point, and the
spine keeps its size. The kept grant nets leave a few inverters that drive only those nets.
