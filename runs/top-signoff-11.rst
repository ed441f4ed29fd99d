top-signoff-11: full sign-off of the top on the changed RTL after both ECO rounds (top-eco-8), with own checks and flat timing
==========================================================================================================================

Command, in the worktree and build folder of top-eco-8 at commit 3477f71 (RTL at commit 27feaa5): ``signoff run
signoff/bvh_sort.toml -j 13 --record`` (2,539.4 s, 21.1 GB peak; drc ended 2,526 s in, on 490 of the die's 2,450
windows), beside the own checks ``make -k FLOW_THREADS=1 scan-shift-bvh_sort clock-groups-bvh_sort targets-bvh_sort``,
then ``make -k flat-timing`` after it. The slice's sign-off report read by the levels check is that of
slice-signoff-9 (the slice of slice-route-5, RTL unchanged).

Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 25 passed; failed: electrical; open: size, slack, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

electrical fails only on its pending row, under which nothing fails any more (0 pins over the slew limit at every
corner), so the row is removed. The items, in the sign-off command's own words:

.. list-table::
   :header-rows: 1

   * - check
     - items
   * - slack
     - setup/func/SS -0.012322 ns, u_lane_allocator.applied_two[3]$_SDFF_PP0_/QN to
       u_lane_allocator.fit_two[38]$_SDFF_PP0_/D; 7 of 26485 endpoints miss, by 0.04233 ns in all; 41 of 42 items pass.
       Hold: +28.1 ps at SS, +18.0 ps at TT, +6.7 ps at FF (``u_lane_allocator.head[263]`` to ``head[259]``, a scan
       shift path); setup +129.0 ps at TT and +185.9 ps at FF
   * - electrical
     - slew 0 pins over at every corner, worst ``g_boundary[0].hist_data_q[77]`` D 0.3177 ns at SS (at most 0.32);
       capacitance worst 16.66 fF at FF (at most 23.04); the only failure: the pending row bvh_sort:electrical, with
       nothing under it
   * - clocks
     - port_skew/func/SS/clk 0.040968 ns (at most 0.046875), ``u_l2_reader.bnd_data[51]`` at 0.7272, mean 0.6863, 0 of
       513 port registers over; 38.8 ps at TT, 36.9 ps at FF; clock pin slew 30.8 ps at TT, 0 of 12262 pins over 60
   * - routing
     - 0 of 106177 signal nets open, 0 violations, 0 shorts, no net above M7
   * - lvs
     - gds/wires and gds/cells 0; 0 of 708 ports lack their label; 0 shorts; 0 of 106179 nets open
   * - drc
     - 258 rules, passes on 490 of 2,450 windows; 250,052 markers in 18 rules that stock blocks break too, not judged
   * - ir
     - drop/VDD 0.643% (4.5 mV at wire15626), drop/VSS 0.73757% (5.16 mV at clkbuf_3_5_0_clk_regs)
   * - power
     - 455.7 mW on the workload at TT, 100% of 363,044 pins annotated
   * - equiv, rtl
     - pass, compared with scan_en = 0 and test_mode = 0 against the RTL at commit 27feaa5
   * - gatesim
     - 22 of 22: the eleven bench tests on the synthesized and on the final netlist, each from four seeds
   * - mutants
     - all 27 of 30 (90%), control 18 of 20 (90%); survivors 8, 22, 28 and control 90, 95
   * - coverage
     - lines 1579 of 1579, branches 511 of 512 (99.8%)
   * - size
     - 89811 cells (at most 54000), buffers and ties aside (pending)
   * - levels
     - the slice's report says OPEN (slice-signoff-9, size)

Figures written to runs/signoff.csv by ``--record``: setup slack -12.3 ps, hold +6.7 ps, wire 917,407 um, cell area
13,448.8 um2, 455.67 mW, 94,367 cells at synthesis; bench_bounds_cycles_interleaved 559 (512 before, the same figure as
in slice-signoff-9; its cause was not traced).

Against the flow
----------------
The flow's final stage read setup -14.2 ps and hold +6.7 ps on this database (top-eco-8). Its worst setup path is
``scan_in[5]`` into ``u_slice1/scan_in[1]``, whose input budget counts from the pin that at_mean_arrival picked in
that session (``u_prefix_scan.lower_2[189]``, 757.1 ps at SS), since flow/finish.tcl reads the SDC before the
extraction. Sign-off, which reads its SDC on the extraction, finds the lane allocator's register-to-register paths worst
here, and reads that scan input at +10.0 ps once they are mended (top-signoff-12). Hold now agrees (+6.7 ps in both): the second round's hold repair of emit_ready and
the L2 read inputs with the 25 ps allowance, in a session that reads the SDC after the extraction (commit 3477f71),
removed the misses of top-signoff-9 (-40.7 ps at SS on emit_ready, -20.0 ps at FF on the L2 inputs).

Own checks on the same final database
-------------------------------------
- scan shift passes: 20 chains, 76,346 flops (16 chains through the slices, 12,254 flops of the top's own), each
  chain's flush pattern passes;
- clock groups fail at SS on the port registers' 250 ps target (l2_port_registers 711.3 to 777.4 ps,
  emit_port_registers 714.8 to 742.0 ps; design review B3); apb_registers 267.1 to 285.6 ps, slice clock pins 248.3
  to 304.7 ps, slice-facing registers 649.4 to 779.2 ps;
- targets fail on the same port registers and on the slice-facing registers' spread (649.4 to 779.2 ps against
  715.5 +- 46.9 ps); utilization 79.4%, slice channels 11.98 um, spine 90.72 um, keep-out empty (0 of 106,040 routed
  nets inside it, 15 within 0.2 um), SLVT 17.8% of 104,837 cells;
- flat timing, the top with its four slices, each level's sign-off netlist and SPEF (``make -k flat-timing``, 1,341.5
  s in four sessions):

  ====== ====== ========== ========== ========= ==========
  mode   corner setup WNS  setup TNS  hold WNS  hold TNS
  ====== ====== ========== ========== ========= ==========
  func   SS     -55.2      -105.6     -4.9      -8.0
  shift  SS     388.3      0.0        6.5       0.0
  func   FF     173.1      0.0        -1.8      -1.8
  shift  FF     656.1      0.0        3.7       0.0
  ====== ====== ========== ========== ========= ==========

  The worst functional setup path is ``scan_in[5]`` into ``u_slice1/u_scatter_queues.g_slot[13].word[92]``, a scan
  input timed against its functional budget through the slice's edge, which neither level alone times so; then the
  lane allocator's paths (-12.3 ps, as sign-off) and ``emit_data[95]`` from ``u_emit_stage.g_port_lane[0].lane_data[95]``
  (-8.0 ps). Flat hold misses on the L2 read-data inputs (``l2_rdata[70]`` into ``u_l2_reader.bnd_data[70]``, -4.9 ps
  at SS and -1.8 ps at FF; ``l2_rdata[35]``, -3.1 ps at SS): the flat session picks its own reference pin for the
  input budgets; at emit_ready and the L2 inputs it was -90.2 ps at SS in top-signoff-9.
