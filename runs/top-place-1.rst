top-place-1 and top-place-2: first placements of bvh_sort
=========================================================

Commands: ``make bvh_sort-place`` on 8 threads, with the slice's views written from its placed database
(slice-place-2's flow) and the top's RTL as at commit 6bebaf9.

top-place-1 stopped in detailed placement::

    [INFO DPL-0035]  output530
    [INFO DPL-0035]  output524
    [ERROR DPL-0036] Detailed placement failed.

The port buffers were added after global placement, next to their pins. Many of the top's pins lie over a slice,
where no row is near enough for the detailed placer to move a buffer. The fix was to buffer the ports before
global placement, which then puts the buffers on rows with the rest (commit of this record's flow change).

top-place-2 placed every cell:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS at SS (ps)
     - -220.9
   * - TNS at SS (ps)
     - -53,011
   * - placed cells
     - 86,150
   * - scan flops
     - 11,790
   * - SLVT share
     - 25.6%
   * - utilization (cells, taps and the slices as macros)
     - 88.1%
   * - run time, peak memory
     - 1,152 s (repair_timing 761 s), 1.6 GB

The worst paths run from the scan inputs into the slices in the functional mode::

    Startpoint: scan_in[12] (input port clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                            -220.9   slack (VIOLATED)

Both levels give the scan ports a 470 ps budget in the functional mode, so a scan input that goes straight to a
slice pin gets less than nothing. The scan data is functional only while shifting, where the period is 10 ns.
The next run gives the top's scan inputs that feed a slice their real budget: the port's delay plus the slice's
own budget must fit in the period. The internal paths of the top were not read yet behind these, so the WNS of
the top's own logic is not known from this run. Hold, routing and overflow were not run.
