# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after placement](doc/images/bvh_sort_place.png)

*bvh_sort after placement (run top-place-6, on the views of the routed slice): the slices in the four quadrants, the
spine between them with the two reorder buffer macros at its west end and the keep-out a third in from the east edge.
The top's own logic is 99,816 placed cells against the 36,000 that the spine was sized for.*

**Status: not signed off.** The RTL is frozen at commit 1823553 (see below). The slice is routed clean and has been
through the sign-off command in full (run slice-signoff-1): SIGNOFF FAIL on slack (setup -27.1 ps, hold -17.8 ps at
FF), clock skew and slew at the port registers and beside the SRAMs, and 33 slew violations, each listed in
signoff/pending. An ECO stage repairs slack and slew on the routed slice, but its incremental detailed route stops on a
pin without access (run slice-eco-1), so the final database is still the one before the ECO. The top has its first
clock tree on the current RTL (run top-cts-2, setup -89.5 ps, hold +8.0 ps) and has not been routed, so it has no
sign-off run, flat timing or scan shift of its final netlist yet. The records of each run are in runs/, the open items
in signoff/pending.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| pass on the 4,096-triangle sphere, 30-bit keys | 640 cycles | 640 | bench-3, commit 4c944ac |
| same, in the cycle model | 640 cycles | 601 | model-1, commit e509eb2 |
| turnaround, last write to first read | 24 cycles | 19 (cycle model) | model-1 |
| mutants caught | 85% | 27 of 30 (90.0%), control 95% on the top's configuration; 29 of 30 on the slice's | mutants-4 and bench-4; slice-signoff-1 |
| line and branch coverage (top's bench) | 90% | 100% and 99.8% | slice-signoff-1 (own checks), commit 29b222e |
| no unknown control output after reset, Icarus four-state | none | none in 3,000 cycles | slice-signoff-1 (own checks), commit 29b222e |
| slice placed WNS at SS, scan, OCV and uncertainty | -47 ps or better | +0.8 ps | slice-place-5, commit 726283c |
| slice WNS / hold WNS after the tree (SS / FF) | 0 | -20.8 ps / +9.9 ps, 5,390 hold buffers | slice-cts-2, commit 726283c |
| slice WNS / hold WNS at global route | 0 | -0.8 ps / +3.0 ps, no overflow at adjustment 0.25 | slice-route-2, commit 726283c |
| slice detailed route | no violation | 0 violations after 8 passes, no antenna violation (first pass 37,410, against 100,034 in slice-route-1) | slice-route-2 |
| slice final timing, extracted (SS / FF) | 0 | setup -23.0 ps (TNS -200.4 ps), hold -17.8 ps (TNS -3,738 ps) | slice-route-2 |
| slice sign-off, full | SIGNOFF PASS | FAIL: slack (setup -27.1 ps on 4 output ports, hold -17.8 ps at FF on 735 endpoints), clocks, electrical (33 pins over 320 ps); 23 checks pass | slice-signoff-1, commit 29b222e |
| slice ECO on the routed database | no miss | repairs to setup +5.0 ps and hold +8.0 ps (estimated on extracted parasitics, 749 cells); detailed route stops on DRT-1231 | slice-eco-1 |
| slice port registers' clock spread | 47 ps about the mean (5%) | 97.0 ps at SS (392 to 512 ps about a mean of 464 ps) | slice-signoff-1 |
| slice clock pin slew at TT | 60 ps | 178.6 ps on 41 registers beside SRAM clock pins | slice-signoff-1 |
| slice power and static drop | 1.5% drop | 105.3 mW (88.1 mW in macros), 0.59% | slice-signoff-1 |
| slice scan shift, own script | every chain | 4 chains of 4,005 to 4,006 flops, flush passes | slice-signoff-1 |
| top placed WNS at SS | -47 ps or better | +15.4 ps (TNS 0) on the routed slice's views | top-place-6, commit 29b222e |
| top WNS / hold WNS after the tree | 0 | -89.5 ps (TNS -775.1 ps) / +8.0 ps, 5,383 hold buffers | top-cts-2, commit 29b222e |
| slices against their facing registers, SS | balanced | within 15 ps after three delay stages on the register tree | top-cts-2 |
| top port registers' clock latency at SS | 250 ps at most | about 560 ps and more (tree spans 561 to 924 ps) | top-cts-2 |
| slice utilization | 46% | 46.6% placed, 49.2% at global route (within the check's 4 points) | slice-place-5, slice-route-2 |
| SLVT share | 35% at most | 10.1% (slice, routed), 24.3% (top, placed) | slice-signoff-1, top-place-6 |
| slice cells | 22,000 (estimate), 44,000 planned, 66,000 allowed | 66,175 by sign-off's count in the final netlist (66,055 at synthesis), 82,510 placed cells by its count | slice-signoff-1 |
| top's own cells | 18,000 (estimate), 36,000 planned, 54,000 allowed | 92,723 by sign-off's count at commit 2a39609, 99,816 placed now | size-1; top-place-6 |
| sign-off verdict | SIGNOFF PASS | slice FAIL (slice-signoff-1); top not run, since it is not routed | |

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
| `make sort_slice-place`, `make bvh_sort-place` | synthesis, floorplan, scan, power grid and placement of a level |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route`, `LEVEL-final`, `LEVEL-gds` | clock tree, global route, detailed route, final database with SPEF, GDS |
| `make LEVEL-eco` | extraction of the routed database and the ECO stage (repairs, incremental route) to build/LEVEL/5_2_eco.odb; not yet read by the final stage, because its route stops on DRT-1231 |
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

- The top is not routed. `make` and `make signoff` stop at the top's detailed route for now, so flat timing and the
  top's scan shift have no final netlist to run on.
- The slice's ECO stage is run on its own (`make sort_slice-eco`); the final database comes from the detailed route.
- The bench catches 27 of 30 mutants on the top's configuration. Survivors 8, 22, 28 and control 90 have no test that
  fails on them, for the reasons in runs/bench-4.rst; draw 28 can overspend one bank credit, which no input found so
  far turns into an overflow.
