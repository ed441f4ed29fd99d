top-place-14 and top-cts-10: the top laid out again from synthesis on the changed RTL
=====================================================================================

The RTL change of commit 27feaa5 (run bench-8) touches build_control, apb_regs, bounds_tree and bvh_sort, so the top
is synthesized, placed and clocked again. The slice's RTL is unchanged, and the slice is rebuilt beside it from an
empty build folder (run slice-route-5), since this machine started with none. Commands, in a worktree whose rtl/ and
flow files are those of commit 27feaa5, with build/ a link to a new, empty folder, once the slice's clock tree and
early views were written: ``make FLOW_THREADS=5 bvh_sort-cts``, beside the slice's global route on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - RTL at 1823553, on the slice's early views written with no port driver
     - RTL at 27feaa5 (this run)
   * - synthesis
     - 
     - 94,373 cells, 94,832.7 um2 (the slices as black boxes)
   * - placement
     - setup -85.6 ps (TNS -675.6 ps), 100,321 cells, SLVT 24.1%, 79.1% (top-place-13)
     - setup -44.6 ps (TNS -262.6 ps), 96,183 cells, 12,254 scan flops, SLVT 18.9%, 79.0%; 1,449 s
   * - clock tree
     - setup -14.6 ps (TNS -206.6 ps), hold +9.7 ps, 570 hold buffers (top-cts-9)
     - setup -27.1 ps (TNS -87.9 ps), hold +9.9 ps, 708 hold buffers; 524 s

The placement is 41 ps better and 4,138 cells smaller than top-place-13. The change itself adds a handful of flops
(a 6-bit busy tail and a 2-bit hold counter), so most of the difference is the placer and repair taking another course
on a slightly different netlist, not the change. After the tree the worst path is again an L2 input into its port
register, clocked ahead of the reference pin that the SDC's at_mean_arrival chose (design review B3)::

    Startpoint: l2_rid[1] (input port clocked by clk)
    Endpoint: u_l2_reader.beat_id[1]$_SDFF_PN0_
      758.8 ^ u_lane_allocator.head[263]$_DFF_P_/CLK     (reference pin)
      470.0 1228.8 v input external delay
     1612.6 ^ u_l2_reader.beat_id[1]$_SDFF_PN0_/CLK      (capture, 937.5 ps later)
      -27.1   slack (VIOLATED)

The top's global route and every later stage read the routed slice's views, which this machine did not yet have when
this record was written, so the top stops here for now.

Reference pin of the input budgets
----------------------------------

A probe session on 4_cts.odb (not committed) read the SDC as the flow's stages do, before any parasitics, then made
the placement estimate and called at_mean_arrival again, with SS and FF loaded and, in two more sessions, with one
corner each:

.. list-table::
   :header-rows: 1

   * - session
     - pin picked by the SDC, read without parasitics
     - pin picked again after the placement estimate
   * - SS and FF
     - ``u_prefix_scan.lower_2[189]``
     - ``u_lane_allocator.head[286]``
   * - SS
     - ``u_prefix_scan.lower_2[189]``
     - ``u_lane_allocator.head[29]``
   * - FF
     - ``u_prefix_scan.before_2[36]``
     - ``u_lane_allocator.g_queue[11].store_count[4]``

With the estimate, the means are 713.6 ps (SS) and 407.1 ps (FF); ``lower_2[189]`` is clocked at 718.2 ps and
405.8 ps, ``head[286]`` at 714.0 ps and 407.0 ps. At this stage the pins lie within 5 ps of each other. Sign-off
reads its SDC on extracted parasitics, one corner a session, so the flow's budgets at the input ports can count from
another pin than sign-off's. How much of the 22.9 ps between the flow's final stage and sign-off in top-signoff-9
this accounts for after routing has not been measured.
