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

**Status: SIGNOFF PASS at both levels, with the utilization target missed.** Both levels are built to
GDS by `make` from committed files, and the sign-off command gives SIGNOFF PASS on the lane and then on
the top ([run 010](runs/010-both-levels-signoff.rst)). The project's own checks pass on the same layouts
([run 011](runs/011-own-checks-routed.rst)). The dies are larger than the specification's 56%
utilization asks: the lane is at 48.8% and the top at 42.1%, and the outlines derived at 56% in the
specification's Sizing section have not been laid out. `make signoff` on a clean checkout of commit
e5bccf1 rebuilt the same layouts, byte for byte in DEF, and passed all four of its steps in 54 minutes
(runs/excerpts/make-signoff-clean.txt). Open items stand in `signoff/pending`.

**RTL freeze** is at commit 043949e: the RTL has not changed since. A later RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [010](runs/010-both-levels-signoff.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [010](runs/010-both-levels-signoff.rst) |
| core clock, setup at the slow corner | 8.68 ns, 0.26 ns uncertainty, 5% OCV, extracted | lane +1.044 ns, top +0.810 ns | [010](runs/010-both-levels-signoff.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.075 ns, top +0.047 ns | [010](runs/010-both-levels-signoff.rst) |
| flat timing across both levels | setup and hold met in every mode | setup +0.810 ns, hold +0.052 ns (both levels extracted) | [011](runs/011-own-checks-routed.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean | top 0.290 ns, lanes 0.229 ns; lane means within 0.08 ns of the top's | [011](runs/011-own-checks-routed.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | exactly 10,263 cycles with no update in flight (RTL), 10,300 to the done read-back (routed netlists) | [010](runs/010-both-levels-signoff.rst), [011](runs/011-own-checks-routed.rst) |
| utilization | 56% in lanes and top | lane 48.8%, top 42.1% | [010](runs/010-both-levels-signoff.rst), [011](runs/011-own-checks-routed.rst) |
| outline | top about 1.6:1 | 3,140.16 x 2,041.2 um (1.54:1); lane 769.92 x 1,750.14 um | [010](runs/010-both-levels-signoff.rst) |
| channels between lanes | at most 25 um | 20.08 um | [011](runs/011-own-checks-routed.rst) |
| lane corridor | at most 60% of its tracks | 47% (164 nets) | [002](runs/002-first-placement.rst) |
| scan chains | at most 600 flops | 16 chains, at most 506 flops; shift and capture pass on the routed netlists | [011](runs/011-own-checks-routed.rst) |
| IR drop, workload | 2% in a lane, 1% at the top | lane 0.085%, top 0.174% | [010](runs/010-both-levels-signoff.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top | lane 0.077%, top 0.077% | [011](runs/011-own-checks-routed.rst) |
| hold buffers | under 10% of cell area | lane 0.99%, top 0.94% | [011](runs/011-own-checks-routed.rst) |
| DRC and LVS | clean | both levels clean | [010](runs/010-both-levels-signoff.rst) |
| power, workload | | lane 22.3 mW, whole block 105.3 mW (typical corner) | [010](runs/010-both-levels-signoff.rst) |
| mutants | 26 of 30 and 14 of 20 caught | lane 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | [010](runs/010-both-levels-signoff.rst) |
| coverage | 90% of lines and branches | 99.6% and 99.2% | [010](runs/010-both-levels-signoff.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,233 logic cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [010](runs/010-both-levels-signoff.rst) |
| top size | about 15,000 cells | 11,198 logic cells | [010](runs/010-both-levels-signoff.rst) |

Known weaknesses, with details in the run records:

- Utilization is 48.8% in the lane and 42.1% at the top, against 56%, and the outlines derived at 56%
  are not laid out.
- The sign-off RTL check rests some compare points on random cycles instead of a proof (216 of 5,035 in
  the lane, 73 of 8,693 at the top), and three mutants of the lanes' MBIST controllers survive in the top's draw, each
  without an effect at the ports, registers or macro pins.
- DRC runs without the density rules, LVS treats the SRAMs as black boxes, and drop is static with
  ideal supplies at each level's pins.
- The bench loads most tables through a preload in its own SRAM models. A full reload through the
  register port is tested for one table.
- The four-state simulator's log can end in BENCH PASS after an SRAM model's error. Only the exit
  status, which `make sim` reads, shows the failure.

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
| `make test-description` | the test description for the chip's test controller (*Maribo-IQC test description*), with its flat scan order, from the final layout's scan reports and DEFs and the MBIST runs |
| `make netlist-sdf SDF_CORNER=slow` (or `fast`) | the MBIST run and scan capture on sign-off's netlists with the routed delays of a corner, and the timing checks of the cells and SRAMs |
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, insertion delay, hold buffers, utilization, channels, drop under MBIST, and the lane budgets table against the lane's constraints |
| `make lane-budgets` | the lane budgets table (*Maribo-IQC lane budgets*) from the lane's constraints and the flat timing runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (see *Integration notes*, Hand-off views) |

The build needs the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
with its SRAM macros. Results go to `build/`, which is never committed.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, test description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench and its macro models, reference model, vectors made by the model |
| `constraints/` | SDC of each level, every mode |
| `flow/`, `scripts/` | layout stages and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
