top-signoff-9: full sign-off of the top after the two ECO rounds of top-eco-7, with own checks and flat timing
=============================================================================================================

Command, in the worktree and build folder of top-eco-7 at commit bb3e8ca: ``signoff run signoff/bvh_sort.toml
--record -j 5`` (86 min 27 s; drc ended 5,174 s in, on 490 of the die's 2,450 windows). The slice's sign-off report
read by the levels check is that of slice-signoff-7.

Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 24 passed; failed: clocks, electrical; open: size, slack, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

clocks fails only on its pending row, which holds nothing that fails any more (port skew now passes), so the row is
removed. electrical fails on 13 pins over the slew limit, with no pending row at the time; a row is added. The items,
in the sign-off command's own words:

.. list-table::
   :header-rows: 1

   * - check
     - items
   * - slack
     - setup/func/SS -0.023137 ns, u_lane_allocator.head[193]$_DFF_P_/QN to u_lane_allocator.fit_two[71]$_SDFF_PP0_/D,
       17 of 26469 endpoints miss, by 0.1006 ns in all; hold/func/SS -0.040745 ns, emit_ready to
       u_emit_stage.drain_done$_SDFF_PN0_/D, 108 endpoints, 0.8968 ns in all; hold/func/TT -0.024121 ns, the same
       path, 122 endpoints; hold/func/FF -0.020041 ns, l2_rdata[155] to u_l2_reader.bnd_data[155]$_DFF_P_/D, 139
       endpoints, 1.207 ns in all; 35 of 42 items pass
   * - electrical
     - slew/func/SS 13 pins over, worst place9530/A 0.3727 ns and
       u_scatter_crossbar.g_destination[0].g_lane[1].entry[81]$_DFF_P_/D 0.3517 ns (at most 0.32); 2 pins at TT,
       1 at FF; the same in shift mode; capacitance passes (worst 16.86 fF at SS, at most 23.04)
   * - clocks
     - port_skew/func/SS/clk 0.044262 ns (at most 0.046875), u_emit_stage.drain_done at 0.7386, mean 0.6944, 0 of 513
       port registers over; 32.3 ps at TT, 31.4 ps at FF; clock pin slew 40.589 ps at TT, 0 of 12254 pins over 60;
       the only failure: the pending row bvh_sort:clocks, with nothing under it
   * - routing
     - 0 of 110187 signal nets open, 0 violations, 0 shorts, no net above M7
   * - lvs
     - gds/wires and gds/cells 0; 0 of 708 ports lack their label; 0 shorts; 0 of 110189 nets open
   * - drc
     - 258 rules, passes on 490 of 2,450 windows; 252,832 markers in 17 rules that stock blocks break too, not judged
   * - ir
     - drop/VDD 1.0804% (7.56 mV at delaybuf_4_clk, 442.7 / 181.7 um, beside the keep-out), drop/VSS 0.66443%
   * - power
     - 456.1 mW on the workload at TT, 100% of 374,542 pins annotated
   * - mutants
     - all 27 of 30 (90%), control 19 of 20 (95%); survivors 8, 22, 28 and control 90, as before
   * - coverage
     - lines 1567 of 1567, branches 505 of 506 (99.8%)
   * - size
     - 93522 cells (at most 54000), buffers and ties aside (pending)
   * - levels
     - the slice's report says OPEN (slice-signoff-7, size)

Figures written to runs/signoff.csv by ``--record``: setup slack -23.1 ps, hold -40.7 ps, wire 952,528 um, cell area
13,788.9 um2, 456.1 mW.

Why sign-off's hold is worse than the flow's
--------------------------------------------
The flow's final stage read hold -17.8 ps at worst of SS and FF; sign-off reads -40.7 ps at SS on the path from
emit_ready. Both time the input against the budget of the SDC's at_mean_arrival, which each session sets from the
register clock pin nearest the clock's mean arrival in its own timing. Sign-off's session (timing/func/SS/
effective.sdc) chose ``u_emit_stage.g_buffer[7].beat[141]``, whose early arrival at SS is 646.3 ps, behind a beat
clock gate; the capture register ``drain_done`` is clocked at 785.6 ps. The second round had repaired emit_ready's
hold with a 25 ps allowance for exactly this difference (it was 22.9 ps here, and the route moved the path), and the L2
inputs with none, which is why 139 L2 read-data registers miss at FF. The port registers' late clock is design
review B3.

Own checks on the same final database
-------------------------------------
``make -k clock-groups-bvh_sort targets-bvh_sort scan-shift-bvh_sort flat-timing``, beside the sign-off run:

- scan shift passes: 20 chains, 76,338 flops (16 chains through the slices), each chain's flush pattern passes;
- clock groups fail at SS on the port registers' 250 ps target (l2_port_registers 716.2 to 776.6 ps, emit_port_registers
  731.2 to 785.6 ps; design review B3) and pass at FF; slice-facing registers 650.5 to 822.6 ps, slice clock pins
  232.6 to 288.7 ps;
- targets fail on the same port registers and on the slice-facing registers' spread (650.5 to 822.6 ps against 703.5
  +- 46.9 ps); utilization 79.5%, slice channels 11.98 um, spine 90.72 um, keep-out empty (0 of 110,052 routed nets
  inside it), SLVT 22.9% of 108,829 cells;
- flat timing, the top with its four slices, each level's sign-off netlist and SPEF:

  ====== ====== ========== ========== ========= ==========
  mode   corner setup WNS  setup TNS  hold WNS  hold TNS
  ====== ====== ========== ========== ========= ==========
  func   SS     -56.9      -777.1     -90.2     -10494.9
  shift  SS     291.2      0.0        -76.1     -7192.4
  func   FF     224.6      0.0        -41.4     -4982.8
  shift  FF     577.6      0.0        -35.7     -3822.5
  ====== ====== ========== ========== ========= ==========

  The setup miss is ``u_scatter_crossbar.in_valid[3]`` into ``u_slice1/push_valid_q[15]`` (and other push_valid_q
  bits), a path across the slice's edge that each level alone times against its own budget; the hold misses are at
  emit_ready and the L2 read-data inputs, as above.

Next
----
- Make the input budgets the same in every session: a fixed reference pin in the SDC, or at least an allowance for
  every clk input in the ECO hold repair that covers the difference seen here.
- Repair the 13 slew pins and the last setup endpoints without a route of the whole top (the incremental round, whose
  route keeps the untouched wires, with its guide boxes taken round the keep-out as in flow/eco_route.tcl).

Check of the pending rows (top-signoff-10)
------------------------------------------
With bvh_sort:clocks removed and bvh_sort:electrical added (commit 276dc0e), ``signoff run signoff/bvh_sort.toml
--only electrical,clocks -j 5 --out build/signoff-check/bvh_sort`` on the same layout (12 min 34 s)::

    PASS  clocks       16 of 16 items passed, 752 s
    SIGNOFF PARTIAL bvh_sort (not signed off): 1 passed; open: electrical; not run: ...

electrical is now open on its row with the same 13 pins. A full run with the new rows has not been run.
