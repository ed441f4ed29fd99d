slice-place-2: placement after the read path change
===================================================

Commands: ``.ci/run`` on a clean checkout of commit 9e11948 (slice RTL as at d99ddf5), which runs
``make flow-ci``: synthesis, floorplan, scan, power grid and placement of sort_slice on 8 threads, then the
floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-1
     - slice-place-2
   * - WNS at SS (ps)
     - -39.6
     - -10.0
   * - TNS at SS (ps)
     - -826.9
     - -29.6
   * - placed cells
     - 74,020
     - 73,341
   * - scan flops
     - 15,674
     - 15,732
   * - SLVT share
     - 20.4%
     - 22.7%
   * - utilization
     - 46.7%
     - 46.6%

The lane select copies removed the five buffer levels of slice-place-1. The worst path is now the queue store's
write: the free-list head selects a slot, and its decode reaches the slot's 108 data bits through two buffer levels
of fanout 10 to 12::

    Startpoint: u_scatter_queues.free_head[1]$_SDFF_PN0_
    Endpoint: u_scatter_queues.g_slot[10].word[102]$_DFF_P_
                             -10.0   slack (VIOLATED)

The floorplan check passed with four chains of 3,933 flops each, ending on scan_out[0] to scan_out[3]. Placement took
436 s and 1.1 GB. Clock tree, routing and hold were not run.

slice-place-3 repeats the run at commit 687baa3, whose flow buffers the ports before global placement (the fix of
top-place-1). The same queue store paths are worst, now at WNS -21.6 ps and TNS -7,543 ps, with 73,175 cells,
22.9% SLVT and 46.5% utilization. The slice's ports sit in one group, so their buffers now take part in global
placement and crowd the port end, next to the queue store. The floorplan check passed again with four chains of
3,933 flops.
