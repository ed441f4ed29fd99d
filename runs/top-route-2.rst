top-route-2 and top-grt-6: the top's detailed route, final database and own checks
==================================================================================

Commands: ``make FLOW_THREADS=10 bvh_sort-route`` on top-grt-5 (commit ba5443d), then ``make FLOW_THREADS=12
bvh_sort-final bvh_sort-gds views`` (commit f1d70fc: the final stage renames nets named as instances, and the routed
slice's abstract is copied out of the DEF's folder), then ``make scan-shift-bvh_sort``, ``make clock-groups-bvh_sort``
and ``make targets-bvh_sort``. The global-route probes (top-grt-6) are scripts outside the repository that repeat the
stage's global route on the same database.

Detailed route
--------------

The stage's own CUGR route left 813 units of overflow. The detailed route then ran its 64 passes in 7,207 s (10
threads, 24.5 GB peak) and did not end clean::

    [INFO DRT-0199]   Number of violations = 26537.     (pass 0)
    [INFO DRT-0199]   Number of violations = 3428.      (pass 1)
    [INFO DRT-0199]   Number of violations = 710.       (pass 3)
    [INFO DRT-0199]   Number of violations = 351.       (pass 63)
    [INFO ANT-0002] Found 0 net violations.

In reports/route_drc.rpt there are 331 M6 shorts, 13 V6 cut-spacing violations (Lef58CutSpacingTable), 6 M7 Rect Only
and 1 M7 short. All of them lie within 10 um of the die's north and south edges over the western slices, in the emitter
and L2 pin columns. The shorts are pin nets against the slices' VSS pins on M6. For example, ``emit_data[248]`` meets
``u_slice0``'s VSS pin at y = 345.47 um, and ``l2_rdata[55]`` meets ``u_slice2``'s at y = 3.14 um. The guides show
why. In the stage's global route, 78 of the 583 L2 and emitter pin nets have guides below M7 in the die-edge margin
rows. For example, ``emit_data[248]`` runs on M6 from its pin's column three cells west before it turns down M7::

    guide M6 269040 348270 271320 349002
    guide M7 269040 217740 269610 349002

The detailed router took these M6 stretches over the slices' edges.

top-grt-6: pins for the next run
--------------------------------

The probes re-placed the L2 and emitter pins on the database of top-cts-5, then ran CUGR and counted the pin nets
with guides below M7 in the margin rows::

    PROBE spacing 0: pin nets 583, with guides below M7 in the margin rows: 96      (pins as placed, three tracks)
    PROBE spacing 6: pin nets 583, with guides below M7 in the margin rows: 29
    PROBE spacing 10 length 0: pin nets 583, with guides below M7 in the margin rows: 7
    PROBE spacing 6 length 2.0: pin nets 583, with guides below M7 in the margin rows: 0   (overflow 647)

At commit 0300f7c the pins are six tracks apart and 2 um long on M7. ``make FLOW_THREADS=3 bvh_sort-grt`` then
rebuilt the top from its floorplan in a second build folder (top-place-10, top-cts-6, top-grt-7)::

    worst slack -73.6 ps, total negative slack -725.8 ps (SS, func)                          (top-place-10)
    setup WNS -34.2 ps, TNS -104.1 ps; hold WNS 9.8 ps, TNS 0.0 ps (func, worst of SS and FF)  (top-cts-6)
    Total wire overflow:   668                                                               (top-grt-7)
    worst slack max -165.4
    worst slack min -56.2
    [INFO RSZ-0032] Inserted 5312 hold buffers.
    setup WNS -13.3 ps, TNS -62.4 ps; hold WNS 20.0 ps, TNS 0.0 ps (func, global-route parasitics, the repaired nets estimated from the placement, worst of SS and FF)
    bvh_sort 5_1_grt: 914.65 s, 4940520 KB

In its first route no L2 or emitter pin net has a guide below M7 in the margin rows (0 of 583). Its detailed route has
not been made.

Final database (extracted, functional mode)
-------------------------------------------

::

    setup WNS -73.0 ps, TNS -1577.7 ps; hold WNS -15.6 ps, TNS -330.6 ps (func, extracted, worst of SS and FF)
    bvh_sort 6_final: 173.35 s, 3656948 KB

The worst setup paths are in the lane allocator (``variant[38]`` to ``variant[25]`` and ``variant[65]``, and
``head[449]`` to the fit registers). The hold misses are on the L2 read-data inputs (``l2_rdata[183]`` to
``u_l2_reader.bnd_data[183]``, -13.9 ps). At SS, 146 pins are over the 320 ps slew limit. The worst is the
``test_mode`` net (1,377 ps at ``_177408_/A``), which goes straight from its port to five cells, then net
``_092949_``, which drives 77 loads at up to 1,075 ps. Case analysis holds ``test_mode`` at 0 in the flow's SDC, so the
flow's repairs leave these nets alone, as they did ``scan_en`` before its tree (route.tcl). They need the same
release and buffering.

The first GDS merge stopped on ``Duplicate MACRO name: sort_slice``. The merge reads every LEF in the DEF's folder,
and the routed slice's abstract had been copied there. The copy now goes to a subfolder. The database is the same, so
its stamp was recomputed by hand.

Own checks
----------

::

    SCAN SHIFT PASS: bvh_sort: 20 chains, 76338 flops in all        (16 through the slices, 4,005 to 4,006 flops;
                                                                      4 of the top's own, 416 to 3,944 flops)

Clock groups, at SS (``make clock-groups-bvh_sort``, CLOCK GROUPS FAIL; FF passes)::

    group                       pins       min    median       max      skew
    l2_port_registers            308     707.8     751.0     765.3      57.6
    emit_port_registers          200     688.3     749.4     767.4      79.1
    apb_registers                420     261.7     278.8     298.0      36.4
    slice_facing_registers      2718     656.1     719.6     774.1     118.0
    slice_clock_pins               4     229.7     264.1     299.4      69.7
    sram_clock_pins                2     733.8     734.3     734.8       1.0
    other_registers             8608     666.5     731.0     792.4     125.9

Targets (``make targets-bvh_sort``, TARGETS CHECK FAIL, 3 failures)::

    utilization 79.4% (cells, taps and macros over the core)
    north slices 11.98 um apart
    south slices 11.98 um apart
    spine 90.72 um high
    patches within 0.2 um of the keep-out, read from the DEF: 7 nets, 0 inside
    keep-out at (445.34, 154.50) to (485.34, 194.50) um, 107235 routed nets read
    SLVT 23.3% of 106011 cells
    slice-facing registers 656.1 to 774.1 ps, slice pin 264.1 ps plus insertion 443.5 ps gives 707.6 ps
    FLOORPLAN CHECK FAILED: l2_port_registers reach 765.3 ps at SS, target 250 ps or less
    FLOORPLAN CHECK FAILED: emit_port_registers reach 767.4 ps at SS, target 250 ps or less
    FLOORPLAN CHECK FAILED: slice-facing registers span 656.1 to 774.1 ps, more than 46.9 ps from 707.6 ps

The keep-out check first stopped on the routed top. The Tcl binding of the wire decoder cannot return a patch's
offsets. It now reads the patches near the keep-out from the DEF. A box laid over net9004's patch at (474.610 to
474.633, 154.314 to 154.332 um) reported it, and a net missing from the DEF failed.
