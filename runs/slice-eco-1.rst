slice-eco-1: an ECO stage on the routed slice
=============================================

Commands: ``make FLOW_THREADS=6 sort_slice-eco`` (runs 2 and 3 on 8 threads) in a copy of the slice's build, on the
routed database of slice-route-2. Each run had the stage as the table below describes it, and run 4 has it as in
commit 29b222e. The stage is new: ``flow/extract.tcl`` extracts the routed database in a session of its own,
and ``flow/eco.tcl`` reads that SPEF at SS and FF, repairs, legalises only the new and resized cells, takes the wires
off the nets it touched and routes them again.

The repairs work. Against the extracted parasitics they took setup from -23.0 ps to +5.0 ps and hold from -17.8 ps to
+8.0 ps, with the scan enable released from its case analysis so that shift paths were repaired too::

    routed, extracted: setup WNS -23.0 ps, TNS -200.4 ps; hold WNS -17.8 ps, TNS -3738.4 ps
    [INFO RSZ-0034] Found 44 slew violations.
    [INFO RSZ-0038] Inserted 75 buffers in 45 nets.
    [INFO RSZ-0051] Resized 27 instances: 4 up, 0 up match, 0 down, 23 VT
    [INFO RSZ-0046] Found 1515 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 674 hold buffers.
    ECO: 749 new, 32 resized, 0 moved and 0 removed instances; 767 nets unwired for routing

The incremental route did not finish in any of four runs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - detailed route
   * - 1
     - extraction in the ECO's own session
     - 1,480,598 violations at 30% of the first pass, 38 GB; stopped. Extraction drops the router's patches from the
       database in memory, so every via lost its patch.
   * - 2
     - extraction as a stage of its own
     - 0 violations at 20%, then DRT-1231: ``u_scatter_queues.g_slot[21].word[104]$_DFF_P_/SE`` has no access point
   * - 3
     - wires also taken off the 5,227 nets of the cells beside new and resized ones; new cells keep a site free on each
       side
     - the same DRT-1231 on the same pin, 16 minutes in
   * - 4
     - on DRT-1231, wires taken off every net whose pins span the cell, and the route run again
     - killed by the kernel's out-of-memory killer at the retry (30 GB, beside a sign-off run and the top's global
       route); run again at the stop, on 6 threads

The pin's own net is a branch of the scan enable tree that the slew repair rebuffered, so it is routed again, and run 3
kept a free site beside every new cell and still failed there. Our guess, not yet checked in the layout, is that other
nets' old wires, which the router keeps, cover the pin's access points. The
final stage therefore still reads the routed database of slice-route-2, and ``make sort_slice-eco`` is run on its own.
