top-cts-1: the top's first clock trees
======================================

Commands: ``make SLICE_VIEW_STAGE=3_place bvh_sort-grt`` and then ``make SLICE_VIEW_STAGE=4_cts bvh_sort-grt`` on
6 threads, on the placement of top-place-3. Both runs were stopped in the clock stage; neither reached routing.

With the slices on the tree (commit 519ea24), the tree builder balanced the top's register tree to the slices'
clock insertion, which the slice's view gives as ``max_clock_tree_path``, by a chain of about 230 BUFx12 delay
buffers ahead of the register tree::

    delaybuf_2415_clk/Y (BUFx12_ASAP7_75t_R)   30.6   132.8
    ...
    delaybuf_2493_clk/Y (BUFx12_ASAP7_75t_R)   30.6  2519.3

and setup read WNS -7,127 ps. The clock stage now takes the slices' clock pins off before the tree and joins them to
the clock root after it (commit d991f82). With the views of the placed slice that was worse (WNS -45 ns): that view's
clock pin carries the whole untreed clock net of the slice, 2,915 fF, and the clock port drove 11.8 pF. Views of
the slice after its tree (4_cts, wires estimated from the placement) have a small clock pin, and the second run
gave sane figures:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree, before repair
     - after setup repair
   * - setup WNS at SS (ps)
     - -325.1
     - -263.1
   * - setup TNS at SS (ps)
     - -55,323
     - -39,818
   * - failing setup endpoints
     - 891
     - 96
   * - hold WNS (ps)
     - -309.1 at 4,321 endpoints
     - not reached

The worst setup path is still the allocator's grant register for slice 0 (top-place-3). The worst hold misses are at
the slices' inputs (``u_slice0/in_entry[62]``): with the slices' clock pins at the root, the top's registers and the
slices' flops are no longer balanced, and the hold repair would have needed thousands of buffers on the boundary.
The run was stopped there to give its cores to the slice's detailed route.

Next fix: hang each slice's clock pin at the level of the top's tree whose arrival plus the slice's insertion
matches the top's slice-facing registers (review finding B3), read from the clock groups report, and move the
allocator's boundary registers next to the port groups (top-place-3).
