# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after routing](doc/images/bvh_sort_final.png)

*bvh_sort after detailed routing (run top-route-2): the slices in the four quadrants, the 90.72 um spine between them
with the two reorder buffer macros in its north-west part and the keep-out a third in from the east edge, and the L2
(south) and emitter (north) pin nets running straight down M7 over the western slices.*

**Status: not signed off.** The RTL is frozen at commit 1823553 (see below). Both levels are routed and have been
through the sign-off command in full. The slice (run slice-signoff-2) is SIGNOFF OPEN with 23 checks passing. Its
misses are setup -90.0 ps on one path group, 22 pins over the slew limit, 8 register clock pins at 62.8 ps of slew
against 60, and 175 cells over its bound. The top routes on the routed slice's abstract. Its L2 and emitter pin nets
run down M7 over the slices (runs top-grt-3 to top-grt-5). Its detailed route ended after 64 passes with 351
violations, all at the pin columns by the die's edges, where the global route had run 78 pin nets below M7
(top-route-2). Extracted, the final database misses setup by 73.0 ps in the lane allocator and hold by 15.6 ps on the
L2 read-data inputs. The top's full sign-off run (top-signoff-1) ends SIGNOFF FAIL: 17 checks pass. Its misses are listed in signoff/pending, except three that a partial run on the rebuilt final database then passed (macros, structure and crossings, top-signoff-2). Flat timing with the four slices
misses setup by 90.0 ps (functional mode, SS) and hold by 8.2 ps (FF). The scan shift passes through all 20 chains
(76,338 flops). The own clock and target checks fail on the port registers (765 ps against 250, design review B3)
and on the slice-facing registers' spread.

With the pins six tracks apart and 2 um long (commit 0300f7c), the top is placed, clocked and globally routed (runs
top-place-10 to top-grt-7): no pin net runs below M7 at the edge, 668 units of overflow remain in the spine, and the
repairs end at -13.3 ps with the changed nets estimated from the placement. Its detailed route has not been made. The routed layout and the figures above come from the earlier pin placement of commit
f1d70fc. The records of each run are in runs/, the open items in signoff/pending.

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
| slice sign-off, full | SIGNOFF PASS | OPEN: slack (setup -90.0 ps on 27 endpoints, output -22.2 ps; hold met), clocks (pin slew 62.8 ps at TT on 8 registers), electrical (22 pins over 320 ps), size; 23 checks pass, DRC 0 | slice-signoff-2, commit 44301dd |
| slice clock pin slew at TT | 60 ps | 62.8 ps on 8 of 16,023 registers | slice-signoff-2 |
| slice power and static drop | 1.5% drop | 105.3 mW, 0.53% | slice-signoff-2 |
| slice mutants and coverage | 85%, 90% | 29 of 30, 100% lines and branches | slice-signoff-2 |
| slice port registers' clock latency at SS, own script | within 47 ps of the mean (5%) | 431.5 to 481.3 ps, median 443.5 ps | slice-route-3 |
| slice scan shift, own script | every chain | 4 chains of 4,005 to 4,006 flops, flush passes | slice-route-3 (own checks) |
| slice utilization | 46% | 46.3% placed, 49.3% routed (within the check's 4 points) | slice-place-6, slice-route-3 |
| SLVT share | 35% at most | 9.7% (slice, routed), 23.3% (top, routed) | slice-route-3, top-route-2 |
| top placed WNS at SS | -47 ps or better | -60.0 ps (TNS -409.7 ps) | top-place-9, commit 44dd9a4 |
| top WNS / hold WNS after the tree | 0 | -21.3 ps (TNS -102.4 ps) / +9.7 ps | top-cts-5, commit 44dd9a4 |
| top port registers' clock latency at SS, own script | 250 ps at most | L2 707.8 to 765.3 ps, emitter 688.3 to 767.4 ps; an early branch came no earlier than 475 ps | top-route-2 (own checks), top-cts-3 |
| slice-facing registers against the slices' pins plus insertion, SS | within 46.9 ps of 707.6 ps | 656.1 to 774.1 ps | top-route-2 (own checks) |
| top global route | no overflow | 820 with CUGR, pin nets on M7 (top-grt-5, commit ba5443d); 647 with the pins six tracks apart and 2 um long (top-grt-6) | top-grt-5, top-grt-6 |
| top detailed route | no violation | 351 after 64 passes in 2 h, all at the pin columns by the die's edges (331 M6 shorts) | top-route-2, commit ba5443d |
| top final timing, extracted (SS / FF) | 0 | setup -73.0 ps (TNS -1,577.7 ps), hold -15.6 ps on L2 read-data inputs | top-route-2, commit f1d70fc |
| flat timing, top with four slices, func (SS / FF) | 0 | setup -90.0 ps (TNS -3,325.1 ps); hold -2.2 ps at SS, -8.2 ps at FF; shift mode met | top-signoff-1 (own checks) |
| top power and static drop | 1.5% drop | 455.9 mW with the slices; 3.45% (VDD) and 3.21% (VSS), each slice's power drawn at one node | top-signoff-1 |
| top scan shift, own script | every chain | 20 chains, 76,338 flops (16 through the slices), flush passes | top-route-2 (own checks) |
| top's own cells | 18,000 (estimate), 36,000 planned, 54,000 allowed | 93,522 by sign-off's count, routed | top-signoff-1 |
| sign-off verdict | SIGNOFF PASS | slice OPEN (slice-signoff-2); top FAIL (top-signoff-1), 17 pass; its misses are in signoff/pending, and macros, structure and crossings pass since (top-signoff-2) | slice-signoff-2, top-signoff-1 |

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
| `make -k signoff` | the sign-off command on both levels, then the own checks below |
| `make scan-shift-LEVEL`, `clock-groups-LEVEL`, `targets-LEVEL`, `flat-timing` | own checks of what the sign-off command does not measure: a flush through every scan chain, clock latency by register group, the floorplan and review targets, and flat timing of the top with its four slices |
| `make xsim` | four-state Icarus run of the RTL after both resets |
| `make flow-place` | both levels placed, with pictures and the floorplan checks |

The documents are in doc/: the specification, the interface, and the design review table.

## RTL freeze

The RTL is frozen at commit 1823553, the last change under rtl/. A later change to the RTL needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Known gaps

- The top's detailed route is not clean: 351 violations at the L2 and emitter pin columns by the die's edges (run
  top-route-2), which LVS sees as shorts to VSS. The pins six tracks apart and 2 um long (commit 0300f7c) took every
  pin net onto M7 at global route (top-grt-6), but that layout has not been routed. `make` from this commit builds it.
- The top's static drop reads 3.45% against 1.5% (top-signoff-1). The solver draws each slice's 105.3 mW along its M6
  stripes at the slice's centre column, 5.0 um from the nearest M7 strap pair; a strap pair there, or a denser M7
  pitch, is the next change.
- The top's flow repairs leave the `test_mode` net and the one tie-low net (77 loads) alone, so they break the slew
  limit (1.38 ns and 1.03 ns). They need the release and buffering that `scan_en` gets, and a tie cell per load.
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
  synthesis.
