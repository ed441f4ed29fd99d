slice-place-6: the slice on the raised spine's outline
======================================================

Commands: ``make floorplan-sizes`` with the spine raised from 56 to 90 um in ``flow/size_floorplan.tcl``, then
``make FLOW_THREADS=8 sort_slice-place`` from an empty build folder (synthesis included), on a new machine.

The spine change is the review's finding B5 (Design review, From the layout runs). The slice keeps its 46% and is
drawn wider and lower, so that the top stays 2:1 around a taller spine::

    slice die                 340.848 x  126.900 um      (was 320.544 x 133.920)
    top die                   698.004 x  349.002 um      (was 657.396 x 328.698)
    spine                      90.720 um high            (was 56.43)

The floorplan sizes now come from this synthesis of the frozen RTL (72,250 cells, 10,790.5 um2 of cells with every
flop counted as its scan twin), where the old ones came from the first synthesis (10,655.3 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-5 (old outline)
     - slice-place-6
   * - WNS / TNS at SS (ps)
     - +0.8 / 0
     - +0.1 / 0
   * - cells
     - 73,142
     - 73,119
   * - scan flops
     - 16,023
     - 16,023
   * - SLVT share
     - 10.7%
     - 10.7%
   * - utilization (cells, taps and macros over the core)
     - 46.6%
     - 46.3%
   * - run time
     - 18 min (global placement 941 s)
     - 606 s on 8 threads (global placement 538 s), 1.6 GB

The scan chains came out as before, four chains on ``clk`` of 4,005 and 4,006 flops with no lockup latch. The
floorplan check now compares the spine with the derived height instead of a fixed 50 to 62 um.
