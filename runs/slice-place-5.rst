slice-place-5: the slice spread for routing, with chains grouped by clock gate
==============================================================================

Commands: ``make FLOW_THREADS=8 sort_slice-place sort_slice-image``, from synthesis, with three changes against
slice-place-4:

* Global placement is timing- and routability-driven (the stock flow's default, which the project's stage had left
  out), and the slice's target density is 0.48 instead of 0.60. At 0.60 the placer packed the cells into 60% bins and
  left a third of the core empty (slice-place-4's picture), and a global route at the platform's adjustment of 0.25
  then overflowed in 832 gcells, all within x = 180 to 240 um and y = 0 to 40 um, by the port group and the queue
  store (probe on slice-route-1's database, 3 iterations, 1,031 overflow).
* Scan chains are ordered by clock-gate group (flow/scan_stitch.tcl). In slice-route-1, 8,400 of the 12,512 hold
  buffers sat on scan inputs, on links from a free register into a gated one.
* The slice decodes each bank's two push enables ahead of its input registers (rtl/sort_slice.sv), so a bank's
  write-queue gate enables start at a register. The bench passed all 11 runs with the same cycle counts
  (pass_cycles 640, torus 619, shuffled 636).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-4
     - slice-place-5
   * - WNS at SS (ps)
     - -25.0
     - +0.8
   * - TNS at SS (ps)
     - -390.3
     - 0
   * - cells
     - 73,952
     - 73,142
   * - scan flops
     - 15,674
     - 16,023 (slice RTL of commit 4c944ac and the push enables above)
   * - SLVT share
     - 16.0%
     - 10.7%
   * - utilization
     - 46.7%
     - 46.6%
   * - run time
     - about 9 min
     - 18 min (global placement 941 s)

The placer's routability mode stopped at a weighted congestion of 1.04 without reaching its target ("Reverting to
minimal observed routing congestion"); the picture (doc/images) shows the cells spread over the whole core below
the banks except the south-west corner.
