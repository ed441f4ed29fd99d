top-signoff-1 and top-signoff-2: the top's first sign-off runs
==============================================================

Commands: ``signoff run signoff/bvh_sort.toml -j 10 --record`` on the final database and GDS of top-route-2 (flow at
commit f1d70fc, with the pending rows of 0de9a8b, which listed only the top's size), with the routed slice's views and
the slice's run slice-signoff-2 (same slice GDS) for the check of levels (4,921 s). Then ``make flat-timing``, which
reads both levels' sign-off netlists and parasitics. The slice's sign-off was not run again: its layout is unchanged
since slice-signoff-2.

Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 17 passed; failed: structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The tool's lines for the checks that did not pass::

    OPEN  size         1 of 2 items passed, 42 s
            fail cells: 93522 cells (at most 54000), buffers and ties aside; 36000 planned
    FAIL  structure    4 of 6 items passed, 124 s
            fail constant_output: 75 constant outputs not listed under [[allow]] what = "constant_output": emit_data[100], ...
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  crossings    1 of 2 items passed, 191 s
            fail unlisted/func: 770 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_apb_reset_core_sync.stage (clk), ...
    FAIL  electrical   7 of 13 items passed, 965 s
            fail slew/func/SS: 146 pins over; worst _177408_/A 1.377 ns (at most 0.32), _178887_/A 1.031 ns (at most 0.32)
    FAIL  macros       10 of 11 items passed, 970 s
            fail lef/sort_slice: 11 differences from the LEF that the layout was made with: the obstructions on RVTN, ...
    FAIL  slack        35 of 42 items passed, 971 s
            fail setup/func/SS: -0.073033 ns (at least 0), u_lane_allocator.variant[38]$_SDFF_PP0_/QN to u_lane_allocator.variant[25]$_SDFF_PP1_/D; 82 of 26469 endpoints miss, by 1.714 ns in all
            fail hold/func/SS: -0.001315 ns (at least 0), u_scatter_crossbar.g_destination[1].g_lane[1].position[6]$_DFF_P_/QN to u_lane_allocator.g_queue[0].slots[75]$_DFFE_PP_/SI; 1 of 26465 endpoints miss
            fail hold/func/FF: -0.008184 ns (at least 0), u_emit_stage.g_port_lane[1].lane_data[97]$_SDFF_PN0_/QN to u_scatter_crossbar.g_destination[2].g_lane[0].entry[75]$_DFF_P_/SI; 5 of 26465 endpoints miss
    FAIL  lvs          6 of 7 items passed, 1664 s
            fail shorts: 1 shorts: VSS to emit_data[103] to emit_data[109] to emit_data[10]
    FAIL  clocks       14 of 16 items passed, 1698 s
            fail slew/func/TT: 79.881 ps (at most 60), store_level[1]$_SDFF_PN0_/CLK; 2 of 12254 pins over
    FAIL  ir           0 of 2 items passed, 2076 s
            fail drop/VDD: 3.45 % (at most 1.5), 24.2 mV at u_slice2 (172.584, 67.683)
            fail drop/VSS: 3.209 % (at most 1.5), 22.5 mV at u_slice2 (172.584, 65.367)
    FAIL  routing      4 of 9 items passed, 3315 s
            fail rules/Short/M6: 383 in .../routing/violations.txt: VSS and emit_data[103] at 324.272 345.680 um, ...
            fail rules/Lef58CutSpacingTable/V6: 13 ...; fail rules/Rect_Only/M7: 6 (the clk pin at 349.0, 0.2 um); fail rules/Short/M7: 1
            fail shorts: 107 shorts: VSS to l2_rdata[16] on M6 at 83.728 3.344 um, ...
    FAIL  drc          3 of 6 items passed, 4902 s
            fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (92.98, 3.41) in bvh_sort, (95.66, 3.41) in bvh_sort, (247.22, 3.41) in bvh_sort and 1 more
            fail rule/M7.AUX.3: 3 of 'M7 may not bend' at (349.02, 0.20) in bvh_sort, (350.98, 0.20) in bvh_sort, (351.01, 0.20) in bvh_sort
            fail rule/V6.S.1-2-3: 2 of 'Min. spacing between V6 : 45nm' at (97.90, 3.34) in bvh_sort, (320.82, 342.29) in bvh_sort
    OPEN  levels       0 of 1 items passed, 0 s
            fail sort_slice: build/signoff/sort_slice/report.json says OPEN [open: listed at the block's level]

These passed: lock, placement, design, bench (15 of 15), grid, equiv, coverage, gatesim (22 of 22), parasitics,
corners, power (455.9 mW with the slices' 105.3 mW each), mutants, exceptions, constrained, sdc, rtl and goals. The mutants check names the survivors 8, 22 and 28
again (bench-5). The sign-off figures are in runs/signoff.csv, written by this run.

Diagnosis and next fix, by check:

* routing, lvs, drc: the pin columns' shorts of top-route-2, and the DRC deck's 9 markers at the same columns and
  the clk pin. In the next layout the pins stand six tracks apart and are
  2 um long (commit 0300f7c, judged at global route in top-grt-6). The clk pin's M7 rect-only markers sit at its
  stub cut back to the die's edge, and that stub needs its own look.
* electrical: the ``test_mode`` net and the tie-low net ``_092949_``, which drives 77 loads (the lanes' constant bits
  among them). The flow's repairs skip both, since one is held by case analysis and the other is a constant. Next:
  release ``test_mode`` for ``repair_design`` as ``scan_en`` is released, and give each load its own tie cell.
* slack: the lane allocator's variant and fit registers miss setup. The repairs at global route estimate the nets
  that they change from the placement, and the detailed-route stage's fresh route read -109.1 ps (top-route-2). Next:
  the ECO stage on the routed top, against extracted parasitics.
* clocks: two registers' clock pins, ``store_level[1]`` among them, at 79.9 ps of slew at TT.
* ir: the solver gives each slice one node, at (172.584, 67.683) um in ``u_slice2`` (ir/VDD.voltage.csv has one line
  for each slice). It draws the slice's 105.3 mW along the slice's M6 supply stripes at its centre column,
  x = 172.584 um. ir/VDD.current.csv shows 3.5 mA on each stripe between there and the nearest M7 strap at
  x = 177.632 um, 5.0 um away. The slice's own run read 0.53%. Next: a strap pair over each slice's centre column, or
  a denser M7 pitch over the slices.
* macros: the database still held the placement's slice master beside the routed one. The final stage now removes a
  master that no instance uses and that shares a used master's name (commit 65b9b88).
* structure, crossings: the top's configuration listed no crossings and no constant outputs. Entries from the
  specification's Crossings table and the interface's fixed fields are now in signoff/bvh_sort.toml.

top-signoff-2: the fixed entries on the final database (partial)
----------------------------------------------------------------

The final stage was run again at commit 65b9b88, in a build folder of its own, from the same routed database. It
wrote the same DEF and netlist byte for byte and the same timing::

    unused master sort_slice/sort_slice removed
    nets renamed apart from instances: 6
    setup WNS -73.0 ps, TNS -1577.7 ps; hold WNS -15.6 ps, TNS -330.6 ps (func, extracted, worst of SS and FF)

``signoff run signoff/bvh_sort.toml --only macros,structure,crossings -j 3`` on it, each with its own --out::

    PASS  macros       11 of 11 items passed, 272 s
    FAIL  crossings    8 of 9 items passed, 97 s
            fail synchroniser/u_apb_regs.cmd_req: u_apb_regs.cmd_req to u_build_control.u_request_sync.meta: logic between stage 1 (u_build_control.u_request_sync.meta) and u_build_control.u_request_sync.q takes core_released (a clear or an enable goes under gated_by)

With ``gated_by = ["core_released"]`` on the request's entry, and the constant outputs and unread inputs listed::

    PASS  structure    7 of 7 items passed, 80 s
            note: constant outputs that are listed: 75
            note: unread inputs that are listed: 2
    PASS  crossings    9 of 9 items passed, 97 s
    SIGNOFF PARTIAL bvh_sort (not signed off): 2 passed; ...

The 75 constant outputs are bits [127:98] of both emitter lanes, ``l2_araddr[4:0]``, ``l2_arburst``, ``l2_arsize``,
``l2_arlen[7:4]`` and ``l2_arid[3]``, which the interface fixes. The two unread inputs are the APB byte offset.

Flat timing (own check)
-----------------------

``make flat-timing`` read both levels' sign-off netlists and parasitics, with each slice instance annotated from the
slice's SPEF, and ended FLAT TIMING FAIL::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS time
    func   SS          -90.0      -3325.1       -2.2         -4.2 570.59 s, 6290568 KB
    shift  SS          186.8          0.0        9.6          0.0 527.18 s, 5993104 KB
    func   FF          164.4          0.0       -8.2        -14.1 605.72 s, 6390176 KB
    shift  FF          576.2          0.0        5.1          0.0 565.65 s, 6091320 KB

Each session reports ``5587 drivers without parasitics, 0 partly annotated``. Those drivers are timed without wire
load, and which nets they are has not been read.
