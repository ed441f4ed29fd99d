# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after routing](doc/images/bvh_sort_final.png)

*bvh_sort after its second ECO round and detailed route (run top-eco-7, on the slice's new views, RTL at commit
1823553): the slices in the four quadrants, the 90.72
um spine between them with the two reorder buffer macros in its west part and the keep-out a third in from the east
edge, and the L2 (south) and emitter (north) pin nets running straight down their own M7 tracks over the western
slices.*

**Status: not signed off.** The RTL changed at commit 27feaa5, in the top's build control, APB registers and bounds
tree only, for three bench scenarios that failed on it (RTL freeze, below). No layout of the changed RTL has been
routed or signed off yet. This machine started with an empty build folder: the slice, whose RTL did not change, has
been rebuilt from it through its final stage, GDS and views with every figure of its earlier runs (run
slice-route-5; extracted, setup +0.8 ps and hold +7.3 ps; sign-off's slack, clocks and electrical checks pass
on it, run slice-signoff-8), and the top has been synthesized, placed and clocked on the
changed RTL (runs top-place-14 and top-cts-10: setup -44.6 ps placed, -27.1 ps and hold +9.9 ps after the tree). The
top's global route and every later stage read the routed slice's views and have not run yet. Everything below about
the top's layout, from `make signoff` at commit e149adc to run top-signoff-9, is of the RTL at commit 1823553, and so
is the picture above.

On that RTL, `make signoff` has run both levels to a verdict in one invocation, on a clean worktree of commit e149adc (runs slice-signoff-3 and top-signoff-3, both OPEN,
24 and 21 checks passing). Its build folder was seeded with earlier stage results, and the run record says which
stamp was written by hand and why.

Since then the top has the strap-pair grid over the slice columns, its detailed route keeps each L2 and emitter pin
net on its own pin's M7 track (commit b91077e, run top-route-5), and two ECO rounds follow its route, each repairing
against the extraction of the last route and routing the whole top again (flow/eco.tcl, flow/eco_second.tcl,
flow/eco_route.tcl). The top has been built again on the slice's new views (below) and taken through both rounds
(run top-eco-7, commits eddff06 to b361c87): the route stage now widens a guide box that the keep-out cuts across
round its nearer side (two nets boxed straight over it had ended both routes of top-eco-6 on 6 shorts), the first
round's hold repair no longer allows setup misses (it had put about 230 ps of hold buffers on an emit lane path), and
the second round takes a clock tree delay buffer out above port registers clocked late and repairs emit_ready's hold
with a 25 ps allowance. Both routes ran to no violation (1 h 11 min and 1 h 12 min, 31.3 and 30.1 GB); the first
round's route read -58.7 ps and -16.5 ps (against -164.3 ps and -17.9 ps in top-eco-6), and the final stage reads
setup -23.1 ps and hold -17.8 ps. A full sign-off run on that layout (run top-signoff-9, commit bb3e8ca) gives
SIGNOFF FAIL with 24 checks passing: drc, lvs, routing, ir (1.08% and 0.66%), power (456.1 mW), rtl, mutants,
coverage and gatesim pass, and clocks now passes (port skew 44.3 ps against 46.9 ps) and failed only on its pending
row, since removed. Still open on the top:

- slack: setup -23.1 ps at SS on 17 endpoints in the lane allocator; hold -40.7 ps at SS and -24.1 ps at TT on
  108 and 122 endpoints behind ``emit_ready``, and -20.0 ps at FF on 139 L2 read-data port registers. The input
  budgets count from the register clock pin that the SDC's at_mean_arrival picks in each session, and the sign-off
  session picked one 646.3 ps early at SS while the port registers behind those inputs are clocked at up to 785.6
  ps (design review B3);
- electrical: 13 pins over the 320 ps slew limit at SS (worst 372.7 ps), made by the second round's route of the
  whole top after the round had buffered the first route's 16 misses;
- size (93,522 cells against 54,000) and levels (the slice is OPEN).

- The slice is SIGNOFF OPEN with 26 checks passing (run slice-signoff-7, commit 6581b6d, its incremental ECO round
  with the clock root net routed again). Its one open item is size, 175 cells over its bound.
- Own checks on top-eco-7 (run top-signoff-9): flat timing with the four slices misses setup by 56.9 ps (functional
  mode, SS; ``u_scatter_crossbar.in_valid[3]`` into ``u_slice1/push_valid_q[15]``, a path into the slice that each
  level alone times against its budget) and hold by 90.2 ps at SS and 41.4 ps at FF at the input ``emit_ready`` and
  the L2 read-data inputs, where the port registers' late clock (design review B3) meets a budget timed from the
  clock's mean arrival. The scan shift passes through all 20 chains (76,338 flops). The clock and target checks fail
  on the port registers (776.6 and 785.6 ps against 250, design review B3) and on the slice-facing registers' spread
  (650.5 to 822.6 ps against 703.5 +- 46.9 ps).

An incremental ECO round (flow/eco_third.tcl, flow/eco_retime.tcl, flow/eco_route_incremental.tcl; `make
LEVEL-eco-incremental`) repairs against the extraction of a level's last route, times its repairs again in a session
of their own on the legalised cells with the changed nets estimated and every other net extracted, and then routes
only the nets that it changed and their neighbours' nets. At the top (third round, run top-eco-5) it estimated setup
+10.1 ps and hold +8.1 ps, with the early port register's clock brought to 689.4 ps against the group's mean of 700.9
ps; its route was stopped in its second pass by a machine restart, with 2,218 violations after the first. At the slice
(run slice-eco-4) it estimated setup +12.4 ps and hold +9.7 ps against -90.0 ps and +7.2 ps extracted, and was not
routed there.

The slice has been rebuilt from an empty build folder through its detailed route, and the top through its clock
tree, at commit 0ec3644 (runs slice-route-4, top-place-12 and top-cts-8): every figure of the earlier runs came out
the same, and so did the slice's incremental round up to its timed database (run slice-eco-5). That round's route
stopped in its third pass on a pin without an access point, the same pin as in slice-eco-2, and its retry routed it
to no violation. On that route (5_4_eco) a full sign-off run (slice-signoff-5) found the clock root net ``clk`` open:
the round's router had changed its kept wire and reported no violation. The round now ends with a stage that takes
the wires off the nets on the clock ports and routes them again, every other wire kept (flow/eco_route_clock_root.tcl,
5_5_clock; run slice-eco-6, 44 min, 34.8 GB), and the slice's final stage reads it: extracted, setup +0.8 ps and hold
+7.3 ps. A full sign-off run on that layout (run slice-signoff-7) gives **SIGNOFF OPEN for the slice, 26 checks
passing, size the only open item** (66,175 cells against 66,000): slack (output setup +4.4 ps at SS, hold +7.3 ps
at FF), routing, lvs, drc, electrical and clocks pass. Port skew, which missed at SS while ``clk`` was open (50.2 ps
in slice-signoff-4), reads 45.7 ps against 46.9 ps, since the open root net had given the whole tree about 50 ps too
little insertion (run slice-signoff-6).

The views of both levels are now written with no driver on any port (commit 6402dcf): write_timing_model had counted
the data inputs' driving cell into the slice's arcs, and the fast view was 2.5 to 12.7 ps short on every input's hold
(run slice-views-1). The top has been built again on the new views: placement -85.6 ps (top-place-13), clock tree
-14.6 ps and +9.7 ps (top-cts-9), global route -97.4 ps with 3,807 hold buffers and an overflow of 650 (top-grt-10),
a detailed route with no violation in 1 h 8 min (top-route-6), extracted -139.7 ps and -5.7 ps, then the two ECO
rounds of top-eco-7 and the sign-off run top-signoff-9 above. Figures of the top from runs before top-route-6 are on
the old views.

The records of each run are in runs/, the open items in signoff/pending.

## Targets and results

The layout rows are of the RTL at commit 1823553, except where a row names commit 27feaa5.

| target | limit | measured | run |
|---|---|---|---|
| pass on the 4,096-triangle sphere, 30-bit keys | 640 cycles | 640 | bench-3, commit 4c944ac; the same on the RTL at 27feaa5 (bench-8) |
| same, in the cycle model | 640 cycles | 601 | model-1, commit e509eb2 |
| turnaround, last write to first read | 24 cycles | 19 (cycle model) | model-1 |
| mutants caught | 85% | 27 of 30 (90.0%), control 18 of 20 (90%) on the top's configuration, on the RTL at 27feaa5 with the pass_pile case; 26 of 30 without it (bench-8); 27 of 30 and 19 of 20 on the RTL at 1823553 (bench-7) | bench-9 |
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
| SLVT share | 35% at most | 9.7% (slice, routed), 22.9% (top, after its second ECO round, on the old and the new views) | slice-signoff-3, top-signoff-7 and top-signoff-9 (own checks) |
| top placed WNS at SS | -47 ps or better | -44.6 ps (TNS -262.6 ps) on the RTL at 27feaa5; -60.0 ps (TNS -409.7 ps) on the RTL at 1823553 | top-place-14, commit 27feaa5; top-place-9, commit 44dd9a4 |
| top WNS / hold WNS after the tree | 0 | -27.1 ps (TNS -87.9 ps) / +9.9 ps on the RTL at 27feaa5, at an L2 input port register (design review B3); -21.3 ps (TNS -102.4 ps) / +9.7 ps on the RTL at 1823553 | top-cts-10, commit 27feaa5; top-cts-5, commit 44dd9a4 |
| top port registers' clock latency at SS, own script | 250 ps at most | L2 716.2 to 776.6 ps, emitter 731.2 to 785.6 ps on the new views (799.8 and 786.3 ps in top-signoff-7); an early branch came no earlier than 475 ps | top-signoff-9 (own checks), top-cts-3 |
| slice-facing registers against the slices' pins plus insertion, SS | within 46.9 ps of the slices' pin plus insertion | 650.5 to 822.6 ps against 703.5 ps (647.5 to 841.7 ps against 702.5 ps in top-signoff-7) | top-signoff-9 (own checks) |
| top global route | no overflow | 610 with the pins six tracks apart and 2 um long (top-grt-8, commit e149adc); 554 with the new grid (top-grt-9, commit 67e404b); 681 in the detailed-route stage's own route of that layout (top-route-5) | top-grt-8, top-grt-9, top-route-5 |
| top detailed route | no violation | 0 after 20 passes in 1 h 39 min, with each pin net on its own pin's M7 track (157 in top-route-3, at the pin columns and the clk and rst_n stubs) | top-route-5, commit b91077e |
| top final timing, extracted (SS / FF) | 0 | setup -18.8 ps (TNS -158.6 ps), hold -11.2 ps after the second ECO round; -94.4 ps and -5.5 ps after the first (top-eco-3); -94.5 ps and -36.8 ps from the detailed route (top-route-5) | top-eco-4, commit 9ae313e |
| top on the slice's new views: detailed route, then both ECO rounds routed | no violation; no miss | route: 0 violations after 38 passes (1 h 8 min, 25.5 GB), extracted -139.7 ps / -5.7 ps; first round: 336 hold buffers, 0 violations after 20 passes, extracted -58.7 ps / -16.5 ps; second round estimated -0.3 ps / +8.1 ps, 0 violations after 19 passes; final stage, extracted, setup -23.1 ps (TNS -100.6 ps), hold -17.8 ps (in top-eco-6, before the keep-out detour and with setup misses allowed in hold repair: 6 shorts left and -164.3 ps / -17.9 ps) | top-route-6, top-eco-7 (commits eddff06 to b361c87), top-eco-6 |
| top ECO on the routed database | no miss | repairs to setup +5.4 ps and hold +8.0 ps (estimated, 1,817 hold buffers), then the whole top routed again: 0 violations after 20 passes in 1 h 29 min; extracted, setup -94.4 ps where four hold buffers sit on an emitter lane path | top-eco-3, commit 50de239 |
| top second ECO round, on the first round's route | no miss | repairs against that route's extraction to setup +5.3 ps and hold +8.0 ps (estimated; 50 new, 21 resized and 11 removed cells), then the whole top routed again: 0 violations after 21 passes in 1 h 43 min, 30.6 GB; extracted, setup -18.8 ps on 18 endpoints and hold -11.2 ps | top-eco-4, commit 9ae313e |
| flat timing, top with four slices, func (SS / FF) | 0 | setup -56.9 ps (TNS -777.1 ps), from the crossbar into u_slice1's push_valid_q; hold -90.2 ps at SS, -41.4 ps at FF, at emit_ready and the L2 inputs; shift mode setup met, hold -76.1 ps at SS, -35.7 ps at FF; on the old views: -90.0 ps, -73.9 ps and -38.4 ps (top-signoff-7) | top-signoff-9 (own checks) |
| top power and static drop | 1.5% drop | 456.1 mW with the slices; 1.08% (VDD, at a clock delay buffer beside the keep-out) and 0.66% (VSS) on the new views (top-signoff-9); 0.62% and 1.24% after the old views' second ECO round (top-signoff-7); 3.45% and 3.21% on the old grid (top-signoff-3) | top-signoff-5, commit 50de239; top-signoff-7; top-signoff-9 |
| top scan shift, own script | every chain | 20 chains, 76,338 flops (16 through the slices), flush passes | top-signoff-5, top-signoff-7, top-signoff-9 (own checks) |
| top's own cells | 18,000 (estimate), 36,000 planned, 54,000 allowed | 93,522 by sign-off's count, routed | top-signoff-3 |
| sign-off verdict | SIGNOFF PASS | slice OPEN, 26 pass, size only (slice-signoff-7, commit 6581b6d); slice OPEN, 24 pass (slice-signoff-3); top OPEN, 21 pass, every miss in signoff/pending (top-signoff-3); one `make signoff` on commit e149adc. On the top's first ECO layout, a full run: 23 pass, FAIL only on the stale drc and record rows, since removed (top-signoff-5); with the rows removed: OPEN, 24 pass (top-signoff-6, commit fdf839b). On the second round's layout, a full run: 24 pass, drc, lvs, routing, ir and electrical clean, FAIL only on the stale electrical row, since removed (top-signoff-7, commit 9ae313e); with the row removed, `signoff run --only electrical` passes (top-signoff-8). On the slice's new views after both rounds (top-eco-7), a full run: 24 pass, FAIL on the stale clocks row (removed) and on electrical (13 slew pins, row added); open size, slack, levels (top-signoff-9, commit bb3e8ca) | slice-signoff-3, top-signoff-3, top-signoff-5 to top-signoff-9 |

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
| `make bvh_sort-eco-second` | extraction of the first ECO round's route and the top's second round to build/bvh_sort/5_3_eco.odb (flow/eco_second.tcl): a clock tree delay buffer taken out above port registers clocked late, repairs against that extraction with only the changed nets estimated from placement, slew repaired from 20% under the limit, and the hold of emit_ready and the L2 read inputs repaired with a 25 ps allowance, then the whole top routed again (flow/eco_route.tcl, guide boxes taken round the keep-out); the top's final stage reads it |
| `make LEVEL-eco-incremental-timed`, `make LEVEL-eco-incremental` | the incremental ECO round on the level's last route (the top's second round, 5_3_eco; the slice's route, 5_route) and its extraction: repairs, a timing session of their own on the legalised cells (build/LEVEL/5_4_eco_timed.odb), then the route of the changed nets and their neighbours' nets, every other wire kept (build/LEVEL/5_4_eco.odb); the top's final stage reads its second round, and the top's incremental round, outside the build that `make` and CI run, last ran at commit 3bb710a (run top-eco-5) |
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
  rounds read the SDC after the extraction since commit 3477f71; the other stages, the slice's incremental round and
  the final stage (flow/finish.tcl, shared with the slice) still read it first. A session with SS and FF loaded still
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
  views left 6 shorts (top-eco-6), which the second round's route of the whole top laid again, to the same 6. Nothing
  in the flow stops on a route's last violations; sign-off's routing check is where they would show.
- The guide boxes of the top's ECO route go round the keep-out when it cuts across them (flow/eco_route.tcl, run
  top-eco-7). The incremental round's route and the clock-root stage (flow/eco_route_incremental.tcl,
  flow/eco_route_clock_root.tcl) make the same kind of box and do not yet; at the slice there is no keep-out, and at
  the top neither stage is in the chain that the final stage reads.
- Each ECO round's route of the whole top moves the parasitics of nets that the round did not touch: the second round
  estimated -0.3 ps and +8.1 ps, and its route read -23.1 ps and -17.8 ps in the final stage, with 13 new pins over
  the slew limit at sign-off (runs top-eco-7, top-signoff-9). The incremental round keeps the untouched wires but its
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
  top again (1 h 39 min, 1 h 29 min and 1 h 43 min in runs top-route-5, top-eco-3 and top-eco-4), before the
  incremental round: with the slice, more than one working day on this machine.
- The port registers' 250 ps target of the design review (B3) is not met (776.6 and 785.6 ps at SS on top-eco-7,
  799.8 and 786.3 ps on top-eco-4), and meeting it needs the emit stage's port enable on the early side in the RTL
  (run top-cts-3). Flat timing's hold misses at ``emit_ready`` and the L2 inputs (90.2 ps at SS, run top-signoff-9;
  73.9 ps in top-signoff-7) come from the same late clock.
- The bench catches 27 of 30 mutants on the top's configuration (run bench-9). Survivors 8, 22, 28 and control 90
  have no test that fails on them, for the reasons in runs/bench-4.rst and runs/bench-5.rst. Control survivor 95
  drops the busy tail's clear when a request is taken, which cannot happen while the tail runs (runs/bench-8.rst);
  that was reasoned from the RTL, not proved. The pair-pile case added for draw 28
  catches nothing, and the bench does not see the allocator's credits. Run bench-7 tried 4,142 more inputs, none of
  which overspent more than one credit. A model of one bank overflows only if slice 0 leaves that bank unread for long
  stretches and the grants into it follow a precise rhythm, and no input was found that does so.
- The slice's own mutant draw leaves survivor 14 (the queue store's busy term) and control survivor 105 (the DRAIN
  index). Neither changes the top's outputs, for the reasons in runs/bench-6.rst, so the bench has no test for them.
- Several build stamps hash flow/common.tcl and mk/flow.mk, so an edit to either rebuilds both levels from
  synthesis. After edits that act only at the top (route.tcl, detail_route.tcl, finish.tcl, mk/backend.mk and the
  floorplan stamps' new straps.tcl entry), the slice's stamps were written by hand on this machine rather than
  rebuilt; a clean build redoes them. The slice's stages through its detailed route, and the top's through its clock
  tree, have been rebuilt from an empty folder with the same figures (runs slice-route-4, top-place-12, top-cts-8).
  `make signoff` from an empty build folder, about ten hours, has not been run.
- The pin-column guides replace CUGR's guides of the 583 L2 and emitter pin nets over the slices and check that each
  net's new guides join its pins; the M7 obstructions beside the pin tracks are made after the global route, because
  CUGR counts a pin as an obstacle on its own track and then found no capacity at the pins (run top-signoff-4).
