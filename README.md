# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a 400 MHz real-time spectrum analyzer ASIC.
It corrects the FFT's output four bins per cycle at 115.2 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Placed top level](doc/images/maribo_iqc_placed.png)

*The placed top level: four lanes above the band with its three 64x64 SRAMs (run 002, picture made by
`make top`).*

**Status: not signed off.** Both levels are synthesized and placed; routing, GDS and the first full
sign-off run are next. RTL freeze has not been declared.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [003](runs/003-bench-and-mutants.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [003](runs/003-bench-and-mutants.rst) |
| core clock, slow corner | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns, 5% OCV | placed WNS +0.69 ns (lane), +0.04 ns (top), ideal clocks | [002](runs/002-first-placement.rst) |
| hold, fast corner | uncertainty 0.05 ns | placed WNS -0.21 ns (lane), -0.26 ns (top), before hold repair | [002](runs/002-first-placement.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | 10,286 cycles | [003](runs/003-bench-and-mutants.rst) |
| utilization | 56% in lanes and top | 48.1% (lane), 48.9% (top) | [002](runs/002-first-placement.rst) |
| outline | top about 1.6:1 | 3,140.16 x 1,976.94 um (1.59:1) | [002](runs/002-first-placement.rst) |
| channels between lanes | at most 25 um | 20.08 um | [002](runs/002-first-placement.rst) |
| lane corridor | at most 60% of its tracks | 47% (164 nets) | [002](runs/002-first-placement.rst) |
| scan chains | at most 600 flops | not stitched yet | |
| IR drop | 2% in a lane, 1% at the top | not run | |
| hold buffers | under 10% of cell area | not run | |
| I/O budgets | in 3.5 ns, out 3.9 ns, register port 9 ns, test pins 20 ns | early checks pass; not timed with a clock tree | [002](runs/002-first-placement.rst) |
| DRC and LVS | clean | not run | |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30, 14 of 20 | [003](runs/003-bench-and-mutants.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 10,763 logic cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [002](runs/002-first-placement.rst) |
| top size | about 15,000 cells | 10,834 logic cells | [002](runs/002-first-placement.rst) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, checks that the committed test vectors are what the model
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks, builds the lane through
placement with its floorplan check and the equivalence of its netlist with the RTL, and runs the early
sign-off checks of both levels. Other targets:

| command | what it does |
|---|---|
| `make sim` | every bench test in the four-state simulator (`TESTS=name` for one) |
| `make lane`, `make top` | synthesis and the layout stages of a level, with its picture and floorplan check |
| `make early` | the sign-off command's early checks of both levels |
| `signoff run signoff/iqc_lane.toml`, then `signoff/maribo_iqc.toml` | the full sign-off of each level |

The build needs the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
with its SRAM macros. Results go to `build/`, which is never committed.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench and its macro models, reference model, vectors made by the model |
| `constraints/` | SDC of each level, every mode |
| `flow/`, `scripts/` | layout stages and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
