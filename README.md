# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after routing](doc/images/bvh_sort_final.png)

*bvh_sort after its two ECO rounds, detailed route and Vt swap (run top-eco-9, RTL at commit 27feaa5): the slices in
the four quadrants, the 90.72 um spine between them with the two reorder buffer macros in its west part and the
keep-out a third in from the east edge, and the L2 (south) and emitter (north) pin nets running straight down their
own M7 tracks over the western slices.*

**Status: not signed off.** Both levels are laid out on the RTL at commit 27feaa5 (RTL freeze, below), and each has
had a full sign-off run on that layout. Every check that judges the layout passes at both levels; what stays open is
the cell count of each level, and at the top the slice's verdict that the levels check reads.

- The slice is **SIGNOFF OPEN**, 26 checks passing, size the only open item (66,175 cells against 66,000): run
  slice-signoff-9 on its layout of run slice-route-5. Setup +4.4 ps, hold +7.3 ps, port skew 45.7 ps against 46.9
  ps; drc, lvs and routing clean.
- The top is **SIGNOFF OPEN**, 28 checks passing, size and levels the only open items: run top-signoff-14 on the
  layout of run top-eco-9, with every figure as recorded (record check 20 of 20). Setup +10.0 ps at SS (``scan_in[5]``
  into the slice), hold +6.7 ps at FF, no pin over the slew or capacitance limit, port skew 41.0 ps against 46.9 ps;
  drc, lvs, routing, ir (0.64% and 0.74%), power (455.7 mW), equivalence, gate-level simulation, crossings, mutants
  (27 of 30) and coverage pass. Open: size (89,811 of the top's own cells against 54,000) and levels (the slice is
  OPEN). The run before it (top-signoff-12, the same layout) failed only on its slack and electrical pending rows,
  under which nothing failed; they are removed.

The top was laid out again from synthesis for the RTL change (runs top-place-14, top-cts-10, top-route-7, top-eco-8,
top-eco-9): placement, clock tree, global and detailed route, two ECO rounds that each repair against the extraction
of the last route and route the whole top again (flow/eco.tcl, flow/eco_second.tcl, flow/eco_route.tcl), and a Vt
swap on the second round's route (flow/eco_vt_swap.tcl, mk/top_vt_swap.mk), which the final stage reads. Sign-off of
the second round's route (run top-signoff-11) found setup -12.3 ps at SS on 7 register-to-register endpoints inside
the lane allocator, with hold met at every corner (+6.7 ps) and no pin over the slew limit. The swap changes seven
buffers on those paths from R to SL, which share outline and pins, so every wire and the extraction stay; its
session times as sign-off does and read the same -12.3 ps before the swaps and +10.4 ps after, hold unchanged.

Own checks on the final layout (run top-signoff-12): the scan shift passes through all 20 chains (76,346 flops).
Flat timing of the top with its four slices misses setup by 55.2 ps in functional mode at SS on ``scan_in[5]``
through u_slice1's scan input into a queue word, a path that each level alone times against its budget, and by 8.0 ps
at ``emit_data[95]``, and hold by 4.9 ps at SS and 1.8 ps at FF at the L2 read-data inputs; shift mode meets both.
The clock and target checks fail on the port registers (777.4 and 742.0 ps against 250, design review B3) and on the
slice-facing registers' spread (649.4 to 779.2 ps against 715.5 +- 46.9 ps).

On the RTL at commit 1823553, `make signoff` ran both levels to a verdict in one invocation, on a clean worktree of
commit e149adc (runs slice-signoff-3 and top-signoff-3). The records of each run are in runs/, the open items in
signoff/pending; the layouts of that RTL, which no longer stand, and their runs (to top-signoff-10) are recorded
there too.

## Targets and results

The slice's RTL did not change at commit 27feaa5, so its rows hold for both RTLs; the top's layout rows are of the
RTL at commit 27feaa5.

| target | limit | measured | run |
|---|---|---|---|
| pass on the 4,096-triangle sphere, 30-bit keys | 640 cycles | 640 | bench-3, commit 4c944ac; the same on the RTL at 27feaa5 (bench-8) |
| same, in the cycle model | 640 cycles | 601 | model-1, commit e509eb2 |
| turnaround, last write to first read | 24 cycles | 19 (cycle model) | model-1 |
| drain idle cycles, 4,096 entries, ``emit_ready`` at 1 | 27 (interface, Output stream) | 27 in each of the nine 4,096-entry builds | bench-11, commit 7d20df6 |
| mutants caught | 85% | 27 of 30 (90.0%), control 18 of 20 (90%) on the top's configuration, on the RTL at 27feaa5 with the pass_pile case (bench-9; the same at commit 7d20df6, bench-11); 26 of 30 without it (bench-8); 27 of 30 and 19 of 20 on the RTL at 1823553 (bench-7) | bench-9 |
| line and branch coverage (top's bench) | 90% | 100% and 99.8% | slice-signoff-1 (own checks), commit 29b222e |
| no unknown control output after reset, Icarus four-state | none | none in 3,000 cycles | slice-signoff-1 (own checks), commit 29b222e |
| slice placed WNS at SS, scan, OCV and uncertainty | -47 ps or better | +0.1 ps | slice-place-6, commit ec8bb17 |
| slice WNS / hold WNS after the tree (SS / FF) | 0 | +1.5 ps / +9.4 ps, 5,571 hold buffers | slice-cts-3, commit 005e778 |
| slice WNS / hold WNS at global route | 0 | -8.0 ps / +14.4 ps, no overflow | slice-route-3, commit 005e778 |
| slice detailed route | no violation | 0 violations after 8 passes in 1 h 21 min, no antenna violation | slice-route-3 |
| slice final timing, extracted (SS / FF) | 0 | setup -90.0 ps (TNS -584.9 ps) on one path group, hold +7.2 ps | slice-route-3 |
| slice incremental ECO round, routed, extracted (SS / FF) | 0 | setup -6.4 ps on one output port (TNS -6.4 ps), hold +7.3 ps; 0 route violations after the retry's 7 passes (1 h 12 min, 33.8 GB); full sign-off FAIL on an open clock root net (routing, lvs, parasitics), 22 pass | slice-eco-5, slice-signoff-5, commit f64d269 |
| slice clock root net routed again after the round, extracted (SS / FF) | 0 | setup +0.8 ps, hold +7.3 ps; 0 route violations after 5 passes (44 min, 34.8 GB), no antenna violation | slice-eco-6, commit 6581b6d |
| slice ECO on the routed database | no miss | repairs to setup +5.9 ps (estimated, 32 new and 40 resized cells); its incremental route passed DRT-1231 on a retry and was killed for memory at 2,370 violations | slice-eco-2 |
| slice sign-off, full | SIGNOFF PASS | OPEN: size only (66,175 cells against 66,000); 26 checks pass, DRC 0, no open net; on the routed database before the ECO rounds: OPEN with slack, clocks, electrical and size (slice-signoff-3, commit e149adc) | slice-signoff-7, commit 6581b6d |
| slice clock pin slew at TT | 60 ps | 49.4 ps, 0 of 16,023 registers over (62.8 ps on 8 in slice-signoff-2) | slice-signoff-7 |
| slice port skew at SS | 46.9 ps (5%) | 45.7 ps (in_entry_q[191] at 450.3 ps, mean 404.6 ps), 0 of 699 over | slice-signoff-7 |
| slice power and static drop | 1.5% drop | 105.3 mW, 0.53% (VDD) and 0.52% (VSS) | slice-signoff-7 |
| slice mutants and coverage | 85%, 90% | 29 of 30 and control 19 of 20, 100% lines and branches | slice-signoff-7 |
| slice port registers' clock latency at SS, own script | within 47 ps of the mean (5%) | 431.5 to 481.3 ps, median 443.5 ps | slice-route-3 |
| slice scan shift, own script | every chain | 4 chains of 4,005 to 4,006 flops, flush passes | slice-route-3 (own checks) |
| slice utilization | 46% | 46.3% placed, 49.3% routed (within the check's 4 points) | slice-place-6, slice-route-3 |
| SLVT share | 35% at most | 9.7% (slice, routed); 17.8% of the top's 104,837 placed cells after both ECO rounds (top-signoff-11), seven more buffers after the Vt swap (top-eco-9) | slice-signoff-3, top-signoff-11 (own checks) |
| top placed WNS at SS | -47 ps or better | -44.6 ps (TNS -262.6 ps) | top-place-14, commit 27feaa5 |
| top WNS / hold WNS after the tree | 0 | -27.1 ps (TNS -87.9 ps) / +9.9 ps, at an L2 input port register (design review B3) | top-cts-10, commit 27feaa5 |
| top port registers' clock latency at SS, own script | 250 ps at most | L2 711.3 to 777.4 ps, emitter 714.8 to 742.0 ps; an early branch came no earlier than 475 ps (top-cts-3) | top-signoff-11 (own checks) |
| slice-facing registers against the slices' pins plus insertion, SS | within 46.9 ps of the slices' pin plus insertion | 649.4 to 779.2 ps against 715.5 ps | top-signoff-11 (own checks) |
| top global route | no overflow | 707, with 3,943 hold buffers (setup -21.8 ps, hold +20.0 ps estimated); 897 in the detailed-route stage's own route | top-route-7 (top-grt-11), commit 8dd496f |
| top detailed route | no violation | 0 after 19 passes in 1 h 23 min (26.9 GB), each L2 and emitter pin net on its own pin's M7 track; extracted, setup -80.1 ps and hold -40.0 ps | top-route-7 |
| top first ECO round, routed | no violation | 1,059 hold buffers and 1,109 new cells in all; its route of the whole top (1 h 20 min, 32.1 GB) ended with 3 shorts on emit_data[127] and [130], which the second round's route laid again without them | top-eco-8, commit 3477f71 |
| top second ECO round, routed | no violation; no miss | extracted first route -6.4 ps / +1.7 ps; repairs estimated -17.8 ps / +8.1 ps (the L2 inputs' hold allowance costs their setup); route of the whole top 0 violations after 44 passes (1 h 15 min, 33.5 GB); sign-off on it: setup -12.3 ps on 7 lane allocator endpoints, hold +6.7 ps, 0 slew pins | top-eco-8, top-signoff-11 |
| top Vt swap on the routed database | no miss | 7 buffers R to SL on the lane allocator's worst paths, every wire kept: setup -12.3 ps to +10.4 ps, hold +6.7 ps unchanged, in a session that times as sign-off does | top-eco-9, commit 815ca1a |
| top final timing, sign-off (SS / FF) | 0 | setup +10.0 ps at SS (``scan_in[5]`` into ``u_slice1``), hold +28.1 ps at SS, +18.0 ps at TT, +6.7 ps at FF; 0 pins over the slew and capacitance limits; port skew 41.0 ps (0 of 513 port registers over 46.9 ps) | top-signoff-12, top-signoff-14 |
| flat timing, top with four slices, func (SS / FF) | 0 | setup -55.2 ps (TNS -63.3 ps), ``scan_in[5]`` through u_slice1's scan input into a queue word, timed in functional mode; -8.0 ps at ``emit_data[95]``; hold -4.9 ps at SS and -1.8 ps at FF at the L2 read-data inputs; shift mode met (hold +6.5 ps and +3.7 ps) | top-signoff-12 (own checks) |
| top power and static drop | 1.5% drop | 455.7 mW with the slices; static drop 0.64% (VDD) and 0.74% (VSS) | top-signoff-12 |
| top scan shift, own script | every chain | 20 chains, 76,346 flops (16 through the slices), flush passes | top-signoff-11, top-signoff-12 (own checks) |
| top's own cells | 18,000 (estimate), 36,000 planned, 54,000 allowed | 89,811 by sign-off's count, routed | top-signoff-11 |
| sign-off verdict | SIGNOFF PASS | slice OPEN, 26 pass, size only (slice-signoff-9). Top OPEN, 28 pass, size and levels only (top-signoff-14); the run before it with stale slack and electrical rows: FAIL on those rows only, 25 pass (top-signoff-12); before the Vt swap: FAIL on the stale electrical row, open slack (-12.3 ps), size and levels (top-signoff-11). On the RTL at 1823553, one `make signoff` on commit e149adc: slice OPEN, 24 pass; top OPEN, 21 pass (slice-signoff-3, top-signoff-3) | slice-signoff-9, top-signoff-11 to top-signoff-14 |

## Needed tools

- `signoff`, the machine's sign-off command, which judges every level (only SIGNOFF PASS is signed off).
- OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
  KLayout with its Python module (`$PYTHON_EXE`) for the GDS, Python 3, Icarus Verilog for `make xsim`, and `rumur`
  (Debian) for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci-checks` | the test command, which `.ci/run` calls on every landing: bench on both levels, mutants, the slice through global placement with the floorplan check, and the early sign-off of both levels |
| `make bench` | the eleven testbench runs on the RTL with Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates tests/cases from the reference model |
| `make sort_slice-place`, `make bvh_sort-place` | synthesis, floorplan, scan, power grid and placement of a level (the top's takes the slice through its clock tree first, for the early views) |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route`, `LEVEL-final`, `LEVEL-gds` | clock tree, global route, detailed route, final database with SPEF, GDS |
| `make LEVEL-eco` | extraction of the routed database and the ECO stage to build/LEVEL/5_2_eco.odb: repairs against the extracted parasitics, then at the top a route of its own (flow/eco_route.tcl), which the top's second round reads; the slice's incremental route needs about 36 GB (run slice-eco-2), so the slice's final stage reads its routed database |
| `make bvh_sort-eco-second` | extraction of the first ECO round's route and the top's second round to build/bvh_sort/5_3_eco.odb (flow/eco_second.tcl): a clock tree delay buffer taken out above port registers clocked late, repairs against that extraction with only the changed nets estimated from placement, slew repaired from 20% under the limit, and the hold of emit_ready and the L2 read inputs repaired with a 25 ps allowance, then the whole top routed again (flow/eco_route.tcl, guide boxes taken round the keep-out) |
| `make bvh_sort-vt-swap` | the Vt swap on the second round's route to build/bvh_sort/5_3_vt.odb (flow/eco_vt_swap.tcl, mk/top_vt_swap.mk): R cells on the worst setup paths swapped to their SL twins, which share outline and pins, until every endpoint meets 10 ps, every wire kept; the top's final stage reads it |
| `make LEVEL-eco-incremental-timed`, `make LEVEL-eco-incremental` | the incremental ECO round on the level's last route (the top's second round, 5_3_eco; the slice's route, 5_route) and its extraction: repairs, a timing session of their own on the legalised cells (build/LEVEL/5_4_eco_timed.odb), then the route of the changed nets and their neighbours' nets, every other wire kept (build/LEVEL/5_4_eco.odb); the top's final stage reads the Vt swap on its second round, and the top's incremental round, outside the build that `make` and CI run, last ran at commit 3bb710a (run top-eco-5) |
| `make LEVEL-eco-clock-root` | after the incremental round, the nets on the clock ports routed again, every other wire kept (build/LEVEL/5_5_clock.odb, flow/eco_route_clock_root.tcl); the slice's final stage reads it |
| `make sort_slice-early-views` | views of the slice's clock-tree database, on which the top is synthesized, placed and clocked while the slice is routed; the top's global route and later stages read the routed slice's views |
| `make` | both levels to GDS with their hand-off sets in build/handoff (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make signoff` | both levels' layouts, the sign-off command on each, and the own checks below; every part runs whatever another gave, and build/signoff_status holds each part's exit status |
| `make scan-shift-LEVEL`, `clock-groups-LEVEL`, `targets-LEVEL`, `flat-timing` | own checks of what the sign-off command does not measure: a flush through every scan chain, clock latency by register group, the floorplan and review targets, and flat timing of the top with its four slices |
| `make xsim` | four-state Icarus run of the RTL after both resets |
| `make flow-place` | both levels placed, with pictures and the floorplan checks |

The documents are in doc/: the specification, the interface, and the design review table.

## RTL freeze

The RTL was frozen at commit 1823553 and changed at commit 27feaa5 (run bench-8). Any further change to the RTL needs
a reason from a report, a review finding or a failing test, named in its commit message.

## Known gaps

- The interface requires the two resets to overlap by at least 4 clk cycles or to lie at least 4 clk cycles apart.
  Closer resets are outside it: the core forms both resets together from its two reset synchronizers, which release
  two clk edges after their pins rise, while the APB side follows the status toggle without capturing only where it
  has seen its own reset during a core reset. At a slow clk (towards 10 ns) such resets can clear the toggle in the
  core without the APB side seeing both, and DONE may then rise with cleared values; and a core reset taken as both
  together drops the L2 read tracking with beats outstanding. The bench drives no such resets; this comes from
  reasoning over the synchronizer delays.
- The top's first ECO round times its own changes badly: the nets it adds have no parasitics in its session
  (EST-0027), and a clock gate's new buffer clocked emitter lane registers 42.6 ps earlier (run top-eco-3). The
  second round reads the extraction of that route and estimates only the nets it changes; it estimated +5.3 ps of
  setup and +8.0 ps of hold, and the extraction of its route read -18.8 ps and -11.2 ps (run top-eco-4). Its route
  takes every wire off and routes the whole top again, so every net's parasitics move; the emitter's ``beat[194]``
  paths missed by 16.6 ps before the round and by 16.2 ps after it, though the round estimated them met. A probe
  found both causes: the hold buffer on ``emit_ready`` counted 42.3 ps of an estimated port wire that the route does
  not have, and the ``beat[194]`` data arrive 26.3 ps later on nets the round did not change (run top-eco-4).
- The input budgets at ``emit_ready`` and the L2 inputs are timed from the register clock pin nearest the clock's
  mean arrival, which the SDC's at_mean_arrival picks in each session from that session's arrivals. The sign-off
  session picked ``u_emit_stage.g_buffer[7].beat[141]`` (646.3 ps early arrival at SS) in run top-signoff-9, and
  read hold 22.9 ps worse than the flow's final stage (-40.7 ps against -17.8 ps), on 108 to 139 endpoints at
  emit_ready and the L2 read-data port registers. A probe session of the flow's own timing on the same final
  database picked ``u_emit_stage.g_port_lane[1].lane_data[12]`` and read ``drain_done`` at -17.8 ps (SS) and
  ``u_l2_reader.bnd_data[155]`` at +5.2 ps (FF), where sign-off read -40.7 ps and -20.0 ps: 22.9 and 25.2 ps apart. The second ECO round repairs the hold of emit_ready and, since
  commit 3477f71, of the L2 read inputs with a 25 ps allowance. A stage that reads the SDC before its parasitics
  lets at_mean_arrival pick the pin from arrivals without wire delay, while sign-off reads its SDC on extracted
  parasitics. On the top's clock-tree database (run top-cts-10, a probe session) the SDC read before the placement
  estimate picked ``u_prefix_scan.lower_2[189]``, and at_mean_arrival called again after the estimate picked
  ``u_lane_allocator.head[286]``; one-corner sessions picked other pins again, as sign-off's do. The top's two ECO
  rounds read the SDC after the extraction since commit 3477f71, and so does the Vt swap; the other stages, the
  slice's incremental round and the final stage (flow/finish.tcl, shared with the slice) still read it first. On the
  top's final layout the final stage so reads setup -14.2 ps on ``scan_in[5]`` into ``u_slice1/scan_in[1]``, a path
  that sign-off, with the SDC read on the extraction, reads at +10.0 ps (runs top-eco-9, top-signoff-12). A session with SS and FF loaded still
  picks one pin for both corners, where sign-off picks one a corner. A fixed reference pin would not serve, since
  sign-off counts the budgets from the mean arrival.
- A port register clocked before its group's mean arrival got, in the incremental round, delay buffers in front of
  its clock pin by name (``u_scatter_crossbar.g_destination[2].g_lane[1].entry[78]``, 89.3 ps early in run
  top-signoff-7); on the top built on the new views, sign-off's clocks check passes (top-signoff-9). The second
  round takes a clock tree delay buffer out above late port registers; no stage adds delay for early ones by rule.
- The slice's ECO stage is run on its own (`make sort_slice-eco`); the final database comes from the detailed route,
  which misses setup by 90.0 ps on one path group and has 22 pins over the slew limit. The second round's repairs,
  run on a scratch copy against the slice's extraction, estimated +5.4 ps of setup and +10.0 ps of hold (run
  slice-eco-3); they were not legalised or routed, since the slice's route needs 34.2 GB. The incremental round
  (`make sort_slice-eco-incremental`) legalised and timed the same kind of repairs to +12.4 ps and +9.7 ps
  (run slice-eco-4) and routed them; the extraction of that route reads -6.4 ps and +7.3 ps (run slice-eco-5), and
  the slice's final stage reads it. Sign-off's slack and electrical checks pass on it and its clocks check misses
  port skew at SS (run slice-signoff-4). The full run on it (slice-signoff-5) found the clock root net ``clk``
  open: the route stage kept its wire, the router changed it and reported no violation. A stage after the round
  now routes the nets on the clock ports again (run slice-eco-6), and sign-off finds no open net after it
  (slice-signoff-7). Another kept wire that the router breaks would be found only by sign-off's routing and lvs
  checks; the flow has no stage that looks for opens. The stage costs 44 minutes at the slice, since the router's
  first passes run over the whole die for one net.
- A route stage that ends with violations writes its database all the same: the top's first ECO round on the new
  views left 6 shorts (top-eco-6), which the second round's route of the whole top laid again, to the same 6; on the
  changed RTL its route left 3 shorts on ``emit_data[127]`` and ``emit_data[130]`` at an M6 obstruction (top-eco-8),
  which the second round's route laid again with none. Nothing
  in the flow stops on a route's last violations; sign-off's routing check is where they would show.
- The guide boxes of the top's ECO route go round the keep-out when it cuts across them (flow/eco_route.tcl, run
  top-eco-7). The incremental round's route and the clock-root stage (flow/eco_route_incremental.tcl,
  flow/eco_route_clock_root.tcl) make the same kind of box and do not yet; at the slice there is no keep-out, and at
  the top neither stage is in the chain that the final stage reads.
- Each ECO round's route of the whole top moves the parasitics of nets that the round did not touch: the second round
  estimated -0.3 ps and +8.1 ps, and its route read -23.1 ps and -17.8 ps in the final stage, with 13 new pins over
  the slew limit at sign-off (runs top-eco-7, top-signoff-9); on the changed RTL it estimated -17.8 ps and +8.1 ps,
  and sign-off read -12.3 ps and +6.7 ps with no slew pin (top-eco-8, top-signoff-11). The Vt swap that follows keeps
  every wire, and only cells whose SL twin exists, off clock nets and other than registers, can be swapped. The incremental round keeps the untouched wires but its
  route passes over the whole die and has not run to the end at the top.
- The top's placement stamp (mk/flow.mk) does not hash the slice's early views, which the top's placement reads, so a
  change to those views alone does not place the top again. After the views changed (commit 6402dcf) that stamp was
  removed by hand on this machine, so the top was placed again on them (top-place-13); a build from an empty folder
  places it on them anyway. The stamp is not fixed yet, since an edit to mk/flow.mk rebuilds both levels from
  synthesis.
- The incremental round's timing session had, in its first version (commit 3bb710a, run top-eco-5), read the
  extraction alone, and read_spef gives a net that its SPEF lacks no wire parasitics: a moved hold buffer's L2 input
  net of about 150 um read 0.4 fF. Since commit 1afb2d8 the session gives every changed net its placement estimate in
  the SPEF it reads (scripts/spef_merge.py). The top's third round has not been run with it.
- The incremental route runs the router's incremental mode, which still passes over the whole die: 28 minutes and
  22.9 GB for its first pass at the top (run top-eco-5), 26 minutes and 33.7 GB a pass at the slice (run
  slice-eco-5), about what a whole route of the slice takes (35.3 GB, run slice-route-4).
- At the slice the router has twice stopped on DRT-1231 at the scan input of
  ``g_bank[1].u_bank.g_slot[5].word[31]`` after two passes, in two rounds with different changes (runs slice-eco-2
  and slice-eco-5); the make file then reruns the whole route stage with that net unwired. No check of the pins'
  access points before the route's first pass exists yet.
- A build of the top from an empty folder runs its detailed route and then two ECO rounds that each route the whole
  top again (1 h 23 min, 1 h 20 min and 1 h 15 min in runs top-route-7 and top-eco-8): with the slice, more than one
  working day on this machine.
- mk/top_vt_swap.mk gives the top's final stage its source by overriding the stamp and recipe of mk/backend.mk, so
  every make invocation prints 14 warnings about overriding recipes and group membership; and the comments in
  mk/backend.mk still name the second round (5_3_eco) as the top's final source. Both stand because every level's
  GDS stamp reads mk/backend.mk, and an edit there would stream the slice's GDS again, with new timestamps, apart
  from the GDS that its sign-off read (slice-signoff-9).
- The port registers' 250 ps target of the design review (B3) is not met (777.4 and 742.0 ps at SS on the layout of
  the changed RTL, run top-signoff-11), and meeting it needs the emit stage's port enable on the early side in the RTL
  (run top-cts-3). Flat timing's hold misses at the L2 inputs (4.9 ps at SS, run top-signoff-11; 90.2 ps at SS with
  emit_ready in top-signoff-9) come from the same late clock.
- The bench catches 27 of 30 mutants on the top's configuration (run bench-9). Survivors 8, 22, 28 and control 90
  have no test that fails on them, for the reasons in runs/bench-4.rst and runs/bench-5.rst. Control survivor 95
  drops the busy tail's clear when a request is taken, which cannot happen while the tail runs (runs/bench-8.rst);
  that was reasoned from the RTL, not proved. The pair-pile case added for draw 28
  catches nothing, and the bench does not see the allocator's credits. Run bench-7 tried 4,142 more inputs, none of
  which overspent more than one credit. A model of one bank overflows only if slice 0 leaves that bank unread for long
  stretches and the grants into it follow a precise rhythm, and no input was found that does so.
- A fault in how the emit stage paces its grants on the slices' store levels can leave every entry and its order
  intact and change only when the beats come, as a store level of 32 plus the free count does in the scatter queues
  (run bench-11). The bench sees such faults only through the interface's idle-cycle figures for a drain (testbench
  plan, Drain idle cycles): exactly 27 for a 4,096-entry build, and only the upper bounds for smaller ones. It judges
  a drain only where ``emit_ready`` stayed 1 from START to the last beat (103 drains in run bench-11), and it reads
  "near the end of each slice's entries" as the slice's last 8 beats.
- The slice's own mutant draw leaves survivor 14 (the queue store's busy term) and control survivor 105 (the DRAIN
  index). Neither changes the top's outputs, for the reasons in runs/bench-6.rst, so the bench has no test for them.
- Several build stamps hash flow/common.tcl and mk/flow.mk, so an edit to either rebuilds both levels from
  synthesis. After edits that act only at the top (route.tcl, detail_route.tcl, finish.tcl, mk/backend.mk and the
  floorplan stamps' new straps.tcl entry), the slice's stamps were written by hand on this machine rather than
  rebuilt; a clean build redoes them. The slice's stages through its detailed route, and the top's through its clock
  tree, have been rebuilt from an empty folder with the same figures (runs slice-route-4, top-place-12, top-cts-8).
  `make signoff` from an empty build folder, about ten hours, has not been run.
- Flat timing of the top with its slices times ``scan_in[5]`` in functional mode through u_slice1's scan input into a
  queue word and reads -55.2 ps (run top-signoff-12); sign-off at the top reads the same input +10.0 ps against the
  slice pin's budget, and the slice times its scan input against its own. With ``scan_en`` at 0 the scan input is not
  selected, but the constraints carry no exception for it, and none may be added without a proof or a bench
  assertion; none has been written.
- The pin-column guides replace CUGR's guides of the 583 L2 and emitter pin nets over the slices and check that each
  net's new guides join its pins; the M7 obstructions beside the pin tracks are made after the global route, because
  CUGR counts a pin as an obstacle on its own track and then found no capacity at the pins (run top-signoff-4).
