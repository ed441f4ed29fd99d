checks-1: the project's own checks, first runs
==============================================

The scripts of commit 519ea24 (mk/checks.mk), run on what existed: no level had a final database, so none ran on
``6_final`` files, and ``make -k signoff`` has not run.

.. list-table::
   :header-rows: 1

   * - check
     - run on
     - result
     - seen to fail on
   * - ``scan-shift-sort_slice`` (Verilator, flush of 0011 through every chain)
     - netlists written from the placed slice and from its clock-tree database
     - PASS: 4 x 3,933 flops placed; 4,003, 4,003, 4,003 and 4,004 after the tree (also in Icarus, same result);
       124 s to build, 9 s to shift
     - one flop's SE tied to 0 (chain 1 measured 2,563 cycles), one SI tied to 0 (chain 3 broken after 2,255
       flops), a missing netlist
   * - ``scan-shift-bvh_sort``
     - the placed top with the placed slice's netlist
     - PASS: chains 0 to 15 of 3,933 through the four slices, 16 to 18 of 3,791, 3,791 and 3,792, chain 19 of 416
     -
   * - ``clock-groups-sort_slice``
     - the slice's global-route database (slice-route-1)
     - PASS at SS and FF (figures in slice-route-1)
     - the placed slice, which has no tree (the clock port drives 4,972 pins)
   * - ``targets-sort_slice``
     - the slice's global-route database
     - FAIL: utilization 50.4% against 46%; SLVT 13.8%, B2 46.2%
     - a wire and a branch drawn through the keep-out in a copy of a database
   * - ``targets-bvh_sort``
     - the placed top
     - FAIL on B3, as expected without a tree; west and east slices 11.98 um apart, spine 56.43 um (reported, not
       judged), SLVT 26.2%
     -
   * - ``flat-timing`` (sta, the top with four slice instances)
     - netlists written from the placed databases, with SPEF from ``estimate_parasitics``
     - linking and stitching work (no partly annotated driver); FAIL on slack, as expected without trees;
       850 to 1,095 s and about 10.5 GB a session
     - a missing netlist, a run without parasitics

Reading the top's SPEF again after the SDC dropped the slice part of every net that crosses into a slice, so the
flat timing script reads the slices' SPEF again after it, and fails if any driver is left partly annotated.
The B3 check compares each slice-facing register with the slice's clock pin plus the slice's own port-register
median latency, within 5% of the period; both the tolerance and that measure of the slice's insertion are the
project's choice.
