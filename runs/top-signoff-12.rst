top-signoff-12: full sign-off of the top after the Vt swap (top-eco-9), with own checks and flat timing
=====================================================================================================

Command, in the worktree and build folder of top-eco-9, with the flow files of commit 815ca1a and the pending rows
of top-signoff-11 (RTL at commit 27feaa5): ``signoff run signoff/bvh_sort.toml -j 13 --record`` (3,390.7 s, 20.6 GB
peak; drc ended 3,370 s in, on 490 of the die's 2,450 windows), beside the own checks ``make -k FLOW_THREADS=1
scan-shift-bvh_sort clock-groups-bvh_sort targets-bvh_sort``, then ``make -k flat-timing`` after it. The slice's
sign-off report read by the levels check is that of slice-signoff-9.

Verdict::

    SIGNOFF FAIL bvh_sort (not signed off): 25 passed; failed: slack, electrical; open: size, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

slack and electrical fail only on their pending rows, under which nothing fails any more, so both rows are removed
(commit f853b11); see the check below. The items, in the sign-off command's own words:

.. list-table::
   :header-rows: 1

   * - check
     - items
   * - slack
     - setup/func/SS 0.009987 ns, ``scan_in[5]`` to ``u_slice1/scan_in[1]``; hold/func/SS 0.028075 ns, ``l2_rdata[70]``
       to ``u_l2_reader.bnd_data[70]``; output_setup/func/SS 0.028327 ns, ``u_emit_stage.g_port_lane[0].lane_data[95]``
       to ``emit_data[95]``; recovery/func/SS 0.67088 ns; setup +129.0 ps at TT, +185.9 ps at FF; hold +18.0 ps at TT
       and +6.7 ps at FF; the only failure: the pending row bvh_sort:slack, with nothing under it
   * - electrical
     - slew 0 pins over at every corner, worst ``g_boundary[0].hist_data_q[77]`` D 0.3177 ns at SS (at most 0.32);
       capacitance worst 16.66 fF at FF (at most 23.04); the only failure: the pending row bvh_sort:electrical
   * - clocks
     - port_skew/func/SS/clk 0.040968 ns (at most 0.046875), 0 of 513 port registers over; 38.8 ps at TT, 36.9 ps at
       FF; clock pin slew 30.8 ps at TT, 0 of 12262 pins over 60
   * - routing
     - 0 of 106177 signal nets open, 0 violations, 0 shorts, no net above M7
   * - lvs
     - gds/wires and gds/cells 0; 0 of 708 ports lack their label; 0 shorts; 0 of 106179 nets open
   * - drc
     - 258 rules, passes on 490 of 2,450 windows; 250,052 markers in 18 rules that stock blocks break too, not judged
   * - ir
     - drop/VDD 0.643% (4.5 mV at wire15626), drop/VSS 0.73971% (5.18 mV at clkbuf_3_5_0_clk_regs)
   * - power
     - 455.7 mW on the workload at TT, 100% of 363,044 pins annotated
   * - equiv, rtl, gatesim, crossings
     - pass; gatesim 22 of 22 (the eleven bench tests on the synthesized and the final netlist)
   * - mutants
     - all 27 of 30 (90%), control 18 of 20 (90%)
   * - coverage
     - lines 1579 of 1579, branches 511 of 512 (99.8%)
   * - size
     - 89811 cells (at most 54000), buffers and ties aside (pending)
   * - levels
     - the slice's report says OPEN (slice-signoff-9, size)

Figures written to runs/signoff.csv by ``--record``: setup slack +10.0 ps, hold +6.7 ps, wire 917,407 um, cell area
13,448.8 um2, 455.67 mW, 94,367 cells at synthesis, bench_bounds_cycles_interleaved 559.

The Vt swap took the lane allocator's paths from -12.3 ps (top-signoff-11) to above the scan input's +10.0 ps, which
is now the worst setup path: sign-off times ``scan_in[5]`` against its functional input budget, and the flow's final
stage, which reads the SDC before the extraction, reads the same path at -14.2 ps (top-eco-9). Every other figure
equals top-signoff-11's; the wire length is the same to the micrometre, as the swap changes no wire.

bench_bounds_cycles_interleaved, 512 in the record before this layout, is 559 here and in slice-signoff-9 and
top-signoff-11. The logs of run bench-8, which ran the same bench (commit 2b22840) on both RTLs, read 512 on the RTL
at commit 1823553 and 559 on the RTL at commit 27feaa5, so the RTL change moved it; a probe (run bench-10) puts it on the
32-cycle busy tail. The interface sets no limit on it.

Check of the pending rows (top-signoff-13)
------------------------------------------
With the top's slack and electrical rows removed (commit f853b11), ``signoff run signoff/bvh_sort.toml --only
slack,electrical -j 4 --out build/signoff-check/bvh_sort`` on the same layout (369.7 s, 2.9 GB)::

    PASS  electrical   13 of 13 items passed, 368 s
    PASS  slack        42 of 42 items passed, 368 s
    figures: period_ns=0.9375 setup_slack_ns=0.009987 hold_slack_ns=0.006689
    SIGNOFF PARTIAL bvh_sort (not signed off): 2 passed; not run: lock, design, ...

The full run with the new rows followed as top-signoff-14: OPEN, 28 pass, size and levels open.

Own checks on the same final database
-------------------------------------
- scan shift passes: 20 chains, 76,346 flops, each chain's flush pattern passes;
- clock groups fail at SS on the port registers' 250 ps target (l2_port_registers 711.3 to 777.4 ps,
  emit_port_registers 714.8 to 742.0 ps; design review B3) and pass at FF;
- targets fail on the same port registers and on the slice-facing registers' spread (649.4 to 779.2 ps against
  715.5 +- 46.9 ps); utilization 79.4%, slice channels 11.98 um, spine 90.72 um, keep-out empty, SLVT 17.8% of
  104,837 cells;
- flat timing, the top with its four slices, each level's sign-off netlist and SPEF (``make -k flat-timing``, 1,539.1 s in
  four sessions):

  ====== ====== ========== ========== ========= ==========
  mode   corner setup WNS  setup TNS  hold WNS  hold TNS
  ====== ====== ========== ========== ========= ==========
  func   SS     -55.2      -63.3      -4.9      -8.0
  shift  SS     388.3      0.0        6.5       0.0
  func   FF     173.1      0.0        -1.8      -1.8
  shift  FF     656.1      0.0        3.7       0.0
  ====== ====== ========== ========== ========= ==========

  The misses: ``scan_in[5]`` into ``u_slice1/u_scatter_queues.g_slot[13].word[92]`` (-55.2 ps, a scan input timed in
  functional mode through the slice's edge, where sign-off at the top reads +10.0 ps against the slice pin's budget),
  ``emit_data[95]`` from ``u_emit_stage.g_port_lane[0].lane_data[95]`` (-8.0 ps; sign-off +28.3 ps), and hold at the
  L2 read-data inputs ``l2_rdata[70]`` and ``l2_rdata[35]`` (-4.9 and -3.1 ps at SS, -1.8 ps at FF; sign-off +28.1
  ps at SS and +6.7 ps at FF over all paths). The lane allocator's paths, -12.3 ps flat in top-signoff-11, no longer
  miss. Flat timing is the project's own check; sign-off does not judge it.
