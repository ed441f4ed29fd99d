# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after placement](doc/images/bvh_sort_place.png)

*bvh_sort after placement (run top-place-5): the slices in the four quadrants, the spine between them with the two
reorder buffer macros at its west end and the keep-out a third in from the east edge. The top's own logic is 99,831
placed cells against the 36,000 that the spine was sized for.*

**Status: not signed off.** Both levels have full-size RTL, a passing bench, and placement that meets its timing
target at SS. The slice is routed with no violation and has a final database and GDS, with extracted
timing 23 ps short of setup and 18 ps short of hold (slice-route-2), which an ECO stage is still to repair. The top
has been through placement only on the current RTL. No level has a sign-off run in full yet. The records of each run are in runs/, the open items in signoff/pending.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| pass on the 4,096-triangle sphere, 30-bit keys | 640 cycles | 640 | bench-3, commit 4c944ac |
| same, in the cycle model | 640 cycles | 601 | model-1, commit e509eb2 |
| turnaround, last write to first read | 24 cycles | 19 (cycle model) | model-1 |
| mutants caught | 85% | 27 of 30 (90.0%), control 95% | mutants-4, commit 1823553 |
| line and branch coverage (top's bench) | 90% | 100% and 99.8% | coverage-2 (bench-3), commit d991f82 |
| no unknown control output after reset, Icarus four-state | none | none in 3,000 cycles | bench-3, commit 4c944ac |
| slice placed WNS at SS, scan, OCV and uncertainty | -47 ps or better | +0.8 ps | slice-place-5, commit 726283c |
| slice WNS / hold WNS after the tree (SS / FF) | 0 | -20.8 ps / +9.9 ps, 5,390 hold buffers | slice-cts-2, commit 726283c |
| slice WNS / hold WNS at global route | 0 | -0.8 ps / +3.0 ps, no overflow at adjustment 0.25 | slice-route-2, commit 726283c |
| slice detailed route | no violation | 0 violations after 8 passes, no antenna violation (first pass 37,410, against 100,034 in slice-route-1) | slice-route-2 |
| slice final timing, extracted (SS / FF) | 0 | setup -23.0 ps (TNS -200.4 ps), hold -17.8 ps (TNS -3,738 ps) | slice-route-2 |
| slice port registers' clock spread at SS | 30 ps about the mean (5%: 47 ps) | 107.0 ps (418 to 525 ps) | slice-route-2 |
| top placed WNS at SS | -47 ps or better | +6.4 ps (TNS 0) | top-place-5, commit 1823553 |
| slice utilization | 46% | 46.6% placed, 49.2% at global route (within the check's 4 points) | slice-place-5, slice-route-2 |
| SLVT share | 35% at most | 10.7% (slice), 24.2% (top) | slice-place-5, top-place-5 |
| slice cells | 22,000 (estimate), 44,000 planned, 66,000 allowed | 66,055 by sign-off's count at commit 2a39609, 72,266 at synthesis and 73,142 placed now | size-1; slice-place-5 |
| top's own cells | 18,000 (estimate), 36,000 planned, 54,000 allowed | 92,723 by sign-off's count at commit 2a39609, 99,831 placed now | size-1; top-place-5 |
| sign-off verdict | SIGNOFF PASS | not run in full | |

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
| `make` | both levels to GDS with their hand-off sets in build/handoff (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make -k signoff` | the sign-off command on both levels, then the own checks below |
| `make scan-shift-LEVEL`, `clock-groups-LEVEL`, `targets-LEVEL`, `flat-timing` | own checks of what the sign-off command does not measure: a flush through every scan chain, clock latency by register group, the floorplan and review targets, and flat timing of the top with its four slices |
| `make xsim` | four-state Icarus run of the RTL after both resets |
| `make flow-place` | both levels placed, with pictures and the floorplan checks |

The documents are in doc/: the specification, the interface, and the design review table.
