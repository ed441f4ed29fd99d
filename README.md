# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after routing](doc/images/bvh_sort_final.png)

*bvh_sort after detailed routing (run top-route-3): the slices in the four quadrants, the 90.72 um spine between them
with the two reorder buffer macros in its west part and the keep-out a third in from the east edge, and the L2 (south)
and emitter (north) pin nets running straight down M7 over the western slices.*

**Status: not signed off.** The RTL is frozen at commit 1823553 (see below). `make signoff` has run both levels to a
verdict in one invocation, on a clean worktree of commit e149adc (run top-signoff-3). Its build folder was seeded
with earlier stage results, which make keeps or redoes by the content of their inputs, and it redid the slice's final
stage and the top from its global route on. The run record says which stamp was written by hand and why.

- The slice is SIGNOFF OPEN with 24 checks passing (slice-signoff-3, the layout of slice-signoff-2). Its misses are
  setup -90.0 ps on one path group, 22 pins over the slew limit, 8 register clock pins at 62.8 ps of slew against 60,
  and 175 cells over its bound.
- The top is SIGNOFF OPEN with 21 checks passing (top-signoff-3), every miss listed in signoff/pending. The detailed
  route left 157 violations (351 before), all at the L2 and emitter pin columns just inside the slices' outer edges
  and at the clk and rst_n stubs, which LVS sees as shorts to VSS. Extracted, setup misses by 66.0 ps in the lane
  allocator and hold by 19.9 ps at the emit_ready input (SS). The static drop reads 3.45% against 1.5%. 67 pins break
  the slew limit, one register clock pin reads 88.2 ps, and one port register is 50.4 ps off its group's mean.
- Own checks: flat timing with the four slices misses setup by 90.0 ps, the slice's path (functional mode, SS), and
  hold by 36.8 ps at SS at the emit_ready input and 16.2 ps at FF at the L2 read-data inputs, where the port registers'
  late clock (design review B3) meets a budget timed from the clock's mean arrival. The scan shift passes through all 20 chains. The clock and target checks fail on the port
  registers (716.6 and 734.7 ps against 250, design review B3) and on the slice-facing registers' spread.

The commits after e149adc add an M7 strap pair over each slice column, which brings the drop at the slices to 0.62% in
a probe of the grid (top-ir-1). With it the top is placed, clocked and globally routed (top-place-11 to top-grt-9), and
a trial detailed route of that layout with an M7 guide in each pin net's own column (top-route-4) was stopped in pass
46 with 182 violations, so the guides were taken out again.
The records of each run are in runs/, the open items in signoff/pending.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| pass on the 4,096-triangle sphere, 30-bit keys | 640 cycles | 640 | bench-3, commit 4c944ac |
| same, in the cycle model | 640 cycles | 601 | model-1, commit e509eb2 |
| turnaround, last write to first read | 24 cycles | 19 (cycle model) | model-1 |
| mutants caught | 85% | 27 of 30 (90.0%), control 95% on the top's configuration | bench-5, commit 6aa95fc |
| line and branch coverage (top's bench) | 90% | 100% and 99.8% | slice-signoff-1 (own checks), commit 29b222e |
| no unknown control output after reset, Icarus four-state | none | none in 3,000 cycles | slice-signoff-1 (own checks), commit 29b222e |
| slice placed WNS at SS, scan, OCV and uncertainty | -47 ps or better | +0.1 ps | slice-place-6, commit ec8bb17 |
| slice WNS / hold WNS after the tree (SS / FF) | 0 | +1.5 ps / +9.4 ps, 5,571 hold buffers | slice-cts-3, commit 005e778 |
| slice WNS / hold WNS at global route | 0 | -8.0 ps / +14.4 ps, no overflow | slice-route-3, commit 005e778 |
| slice detailed route | no violation | 0 violations after 8 passes in 1 h 21 min, no antenna violation | slice-route-3 |
| slice final timing, extracted (SS / FF) | 0 | setup -90.0 ps (TNS -584.9 ps) on one path group, hold +7.2 ps | slice-route-3 |
| slice ECO on the routed database | no miss | repairs to setup +5.9 ps (estimated, 32 new and 40 resized cells); its incremental route passed DRT-1231 on a retry and was killed for memory at 2,370 violations | slice-eco-2 |
| slice sign-off, full | SIGNOFF PASS | OPEN: slack (setup -90.0 ps on 27 endpoints, output -22.2 ps; hold met), clocks (pin slew 62.8 ps at TT on 8 registers), electrical (22 pins over 320 ps), size; 24 checks pass, DRC 0 | slice-signoff-3, commit e149adc (slice-signoff-2 gave the same figures) |
| slice clock pin slew at TT | 60 ps | 62.8 ps on 8 of 16,023 registers | slice-signoff-2 |
| slice power and static drop | 1.5% drop | 105.3 mW, 0.53% | slice-signoff-2 |
| slice mutants and coverage | 85%, 90% | 29 of 30, 100% lines and branches | slice-signoff-2 |
| slice port registers' clock latency at SS, own script | within 47 ps of the mean (5%) | 431.5 to 481.3 ps, median 443.5 ps | slice-route-3 |
| slice scan shift, own script | every chain | 4 chains of 4,005 to 4,006 flops, flush passes | slice-route-3 (own checks) |
| slice utilization | 46% | 46.3% placed, 49.3% routed (within the check's 4 points) | slice-place-6, slice-route-3 |
| SLVT share | 35% at most | 9.7% (slice, routed), 23.1% (top, routed) | slice-signoff-3, top-signoff-3 (own checks) |
| top placed WNS at SS | -47 ps or better | -60.0 ps (TNS -409.7 ps) | top-place-9, commit 44dd9a4 |
| top WNS / hold WNS after the tree | 0 | -21.3 ps (TNS -102.4 ps) / +9.7 ps | top-cts-5, commit 44dd9a4 |
| top port registers' clock latency at SS, own script | 250 ps at most | L2 665.4 to 716.6 ps, emitter 662.9 to 734.7 ps; an early branch came no earlier than 475 ps | top-signoff-3 (own checks), top-cts-3 |
| slice-facing registers against the slices' pins plus insertion, SS | within 46.9 ps of 709.6 ps | 600.7 to 788.0 ps | top-signoff-3 (own checks) |
| top global route | no overflow | 610 with the pins six tracks apart and 2 um long (top-grt-8, commit e149adc); 554 with the new grid (top-grt-9, commit 67e404b) | top-grt-8, top-grt-9 |
| top detailed route | no violation | 157 after 64 passes in 1 h 28 min (351 in top-route-2): 135 M6 shorts and 16 V6 spacings at the pin columns just inside the slices' edges, 6 at the clk and rst_n stubs | top-route-3, commit e149adc |
| top final timing, extracted (SS / FF) | 0 | setup -66.0 ps (TNS -4,100.9 ps), hold -21.4 ps | top-route-3, commit e149adc |
| flat timing, top with four slices, func (SS / FF) | 0 | setup -90.0 ps (TNS -6,548.9 ps); hold -36.8 ps at SS, -16.2 ps at FF; shift mode setup met, hold -26.9 ps at SS | top-signoff-3 (own checks) |
| top power and static drop | 1.5% drop | 456.1 mW with the slices; 3.45% (VDD) and 3.21% (VSS) at u_slice2's centre column; 0.62% there in a probe of the new grid (commit 67e404b, not yet routed) | top-signoff-3, top-ir-1 |
| top scan shift, own script | every chain | 20 chains, 76,338 flops (16 through the slices), flush passes | top-signoff-3 (own checks) |
| top's own cells | 18,000 (estimate), 36,000 planned, 54,000 allowed | 93,522 by sign-off's count, routed | top-signoff-3 |
| sign-off verdict | SIGNOFF PASS | slice OPEN, 24 pass (slice-signoff-3); top OPEN, 21 pass, every miss in signoff/pending (top-signoff-3); one `make signoff` on commit e149adc | slice-signoff-3, top-signoff-3 |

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
| `make LEVEL-eco` | extraction of the routed database and the ECO stage (repairs, incremental route) to build/LEVEL/5_2_eco.odb; not yet read by the final stage, because its route has not finished (it needs about 36 GB, run slice-eco-2) |
| `make sort_slice-early-views` | views of the slice's clock-tree database, on which the top is synthesized, placed and clocked while the slice is routed; the top's global route and later stages read the routed slice's views |
| `make` | both levels to GDS with their hand-off sets in build/handoff (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make signoff` | both levels' layouts, the sign-off command on each, and the own checks below; every part runs whatever another gave, and build/signoff_status holds each part's exit status |
| `make scan-shift-LEVEL`, `clock-groups-LEVEL`, `targets-LEVEL`, `flat-timing` | own checks of what the sign-off command does not measure: a flush through every scan chain, clock latency by register group, the floorplan and review targets, and flat timing of the top with its four slices |
| `make xsim` | four-state Icarus run of the RTL after both resets |
| `make flow-place` | both levels placed, with pictures and the floorplan checks |

The documents are in doc/: the specification, the interface, and the design review table.

## RTL freeze

The RTL is frozen at commit 1823553, the last change under rtl/. A later change to the RTL needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Known gaps

- The routed top (run top-route-3, commit e149adc) is not clean: 157 violations at the L2 and emitter pin columns
  just inside the slices' outer edges, where pin nets step across on M6 between two M7 columns, and at the clk and
  rst_n stubs. LVS sees the first as shorts to VSS. Why the router leaves the pin's own column, which no other wire
  uses, is not known: an M7 guide in that column did not keep it there (top-route-4).
- The top's static drop reads 3.45% against 1.5% (top-signoff-3). The strap pair over each slice column (commit
  67e404b) read 0.62% at the slices in a probe of the grid alone (top-ir-1), not yet in a sign-off run. The commits
  after e149adc therefore build a layout that has not been routed: `make` from the head of the repository places it
  again from its floorplan.
- The top's ECO stage does not finish. Its final database misses setup by 66.0 ps in the lane allocator and hold by
  19.9 ps at the emit_ready and L2 read-data inputs, and 67 pins break the slew limit, mostly nets that the detailed
  route lengthened. The ECO stage's repairs reach an estimated +5.2 ps and +8.0 ps of hold, but its incremental
  global route (FastRoute's, since CUGR's incremental mode stops at the top) had not ended after 15 minutes and was
  stopped (run top-eco-1).
- One top register clock pin (u_lane_allocator.variant[62], 46 um from its leaf buffer) reads 88.2 ps of slew against
  60, below the 60 um at which the global-route stage gives a register its own clock buffer.
- The slice's ECO stage is run on its own (`make sort_slice-eco`); the final database comes from the detailed route,
  which misses setup by 90.0 ps on one path group and has 22 pins over the slew limit.
- The port registers' 250 ps target of the design review (B3) is not met, and meeting it needs the emit stage's port
  enable on the early side in the RTL (run top-cts-3).
- The bench catches 27 of 30 mutants on the top's configuration. Survivors 8, 22, 28 and control 90 have no test that
  fails on them, for the reasons in runs/bench-4.rst and runs/bench-5.rst. The pair-pile case added for draw 28
  catches nothing, and the bench does not see the allocator's credits.
- The slice's own mutant draw leaves survivor 14 (the queue store's busy term) and control survivor 105 (the DRAIN
  index). Neither changes the top's outputs, for the reasons in runs/bench-6.rst, so the bench has no test for them.
- Several build stamps hash flow/common.tcl and mk/flow.mk, so an edit to either rebuilds both levels from
  synthesis. After edits that act only at the top (route.tcl, detail_route.tcl and the floorplan stamps' new
  straps.tcl entry), the slice's stamps were written by hand on this machine rather than rebuilt; a clean build
  redoes them.
