# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a 400 MHz real-time spectrum analyzer ASIC.
It corrects the FFT's output four bins per cycle at 115.2 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level: four lanes above the band with its three 64x64 SRAMs and the TopMetal2 straps
that feed the lanes (picture made by `make pictures`).*

**Status: not signed off.** Both levels are routed to GDS from committed scripts. The lane's first full
sign-off run failed only on its gate simulation, which has since been mended in the bench; the top's
first full sign-off run failed on antennas, electrical limits, one setup path, two routing shorts and the
checks that follow from them. Every miss is listed in `signoff/pending`. RTL freeze has not been
declared.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [003](runs/003-bench-and-mutants.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [003](runs/003-bench-and-mutants.rst) |
| core clock, setup at the slow corner | 8.68 ns, 0.26 ns uncertainty, 5% OCV, extracted | lane +1.044 ns; top -0.521 ns (one register-port path) | [007](runs/007-lane-first-signoff.rst), [009](runs/009-top-first-signoff.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.075 ns | [007](runs/007-lane-first-signoff.rst) |
| flat timing across both levels | setup and hold met in every mode | setup +0.421 ns, hold -0.106 ns (top wires estimated) | [008](runs/008-own-checks.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | 10,286 cycles (RTL), at most 10,300 (netlist) | [003](runs/003-bench-and-mutants.rst), [005](runs/005-netlist-checks.rst) |
| utilization | 56% in lanes and top | 48.8% (lane), 52.9% (top) | [008](runs/008-own-checks.rst) |
| outline | top about 1.6:1 | 3,140.16 x 1,976.94 um (1.59:1) | [002](runs/002-first-placement.rst) |
| channels between lanes | at most 25 um | 20.08 um | [008](runs/008-own-checks.rst) |
| lane corridor | at most 60% of its tracks | 47% (164 nets) | [002](runs/002-first-placement.rst) |
| scan chains | at most 600 flops | 16 chains, at most 506 flops | [005](runs/005-netlist-checks.rst) |
| IR drop, workload | 2% in a lane, 1% at the top | lane 0.085% | [007](runs/007-lane-first-signoff.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top | lane 0.077%, top 0.086% (top wires estimated) | [008](runs/008-own-checks.rst) |
| hold buffers | under 10% of cell area | 0.99% (lane), 1.20% (top) | [008](runs/008-own-checks.rst) |
| DRC and LVS | clean | lane clean; top LVS finds the 2 routing shorts | [007](runs/007-lane-first-signoff.rst), [009](runs/009-top-first-signoff.rst) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30, 17 of 20 (first draw) | [006](runs/006-bench-survivors-coverage.rst) |
| coverage | 90% of lines and branches | 99.6% and 99.1% | [006](runs/006-bench-survivors-coverage.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,233 logic cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [007](runs/007-lane-first-signoff.rst) |
| top size | about 15,000 cells | 11,619 cells at synthesis | [004](runs/004-engine-pipeline.rst) |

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
| `make layout` | both levels to GDS, with the lane's abstract and timing views |
| `make early` | the sign-off command's early checks of both levels |
| `make signoff` | the layout, the full sign-off of the lane and then the top, and the own checks below |
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, insertion delay, hold buffers, utilization, channels and drop under MBIST |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (the top's own LEF and Liberty are not built yet) |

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
