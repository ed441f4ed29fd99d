# Huntsville-BVH key and sort engine

The engine is the Morton-key and radix-sort stage of a GPU ray-tracing BVH builder, for ASAP7 at 1.067 GHz
(0.9375 ns). It reads up to 4,096 FP32 centroids from L2 over a 256-bit AXI4 port, finds their bounds, quantizes each
centroid to a 30-bit or 63-bit Morton key, sorts the (key, primitive ID) entries with an LSD radix sort over four
hardened sort slices, and streams the sorted entries to the hierarchy emitter over a 256-bit valid/ready port. APB3
registers on their own clock start a build and read its status. The design has two levels: the partition
`sort_slice` (placed four times, 16 SRAM macros each) and the top `bvh_sort` (two SRAM macros of its own).

![bvh_sort after placement](doc/images/bvh_sort_place.png)

*bvh_sort after placement (run top-place-2): the slices in the four quadrants, the spine between them with the two
reorder buffer macros at its west end, and the keep-out a third in from the east edge.*

**Status: not signed off.** The RTL and testbench are complete at full size and both levels are placed. The top
misses its placement timing target, and no level has a clock tree, routing or a sign-off run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| pass on the 4,096-triangle sphere, 30-bit keys | 640 cycles | 640 | bench-2, commit d99ddf5 |
| same, in the cycle model | 640 cycles | 601 | model-1, commit e509eb2 |
| turnaround, last write to first read | 24 cycles | 19 (cycle model) | model-1 |
| slice placed WNS at SS, scan, OCV and uncertainty | -47 ps or better | -21.6 ps (-10.0 ps in slice-place-2) | slice-place-3, commit 687baa3 |
| top placed WNS at SS | -47 ps or better | -220.9 ps (scan inputs into the slices) | top-place-2 |
| slice utilization | 46% | 46.5% | slice-place-3 |
| SLVT share | 35% at most | 22.9% (slice), 25.6% (top) | slice-place-3, top-place-2 |
| slice cells | 22,000 (estimate), 44,000 planned | 70,873 at synthesis | slice-place-2 |
| top's own cells | 18,000 (estimate), 36,000 planned | 82,864 at synthesis | top-synth-1 |
| sign-off verdict | SIGNOFF PASS | not run | |

Run records are in runs/. The open items stand in signoff/pending.

## Needed tools

- `signoff`, the machine's sign-off command, which judges every level (only SIGNOFF PASS is signed off).
- OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
  Python 3, and `rumur` (Debian) for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci-checks` | the test command, which `.ci/run` calls on every landing: bench on both levels, mutants, the slice through global placement with the floorplan check, and the early sign-off of both levels |
| `make bench` | the eleven testbench runs on the RTL with Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates tests/cases from the reference model |
| `make sort_slice-place`, `make bvh_sort-place` | synthesis, floorplan, scan, power grid and placement of a level |
| `make flow-place` | both levels placed, with pictures and the floorplan checks |

The documents are in doc/: the specification, the interface, and the design review table.
