# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a 400 MHz real-time spectrum analyzer ASIC.
It corrects the FFT's output four bins per cycle at 115.2 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level, 3,043.68 by 1,799.28 um: four lanes 3.36 um apart above the 249.48 um band with
its three 64x64 SRAMs (picture made by `make pictures`).*

**Status: release 1.0 at commit 5ee55f0. SIGNOFF PASS at both levels under the release bars, with three items of our own open.**

Both levels are laid out at the die area goals that 56% utilization gives (lane 1,175,368 um2, top
5,476,433 um2) and built to GDS by `make` from committed files. The sign-off command gives SIGNOFF
PASS on the lane and on the top ([run 012](runs/012-outline-at-56.rst)), and on a clean checkout of the
release commit `signoff run --release` passed at both levels ([run 015](runs/015-release-1.0.rst)).
The figures below come from the layouts of commit 05dfd28, which the release commit builds unchanged,
byte for byte in DEF. `make signoff` on that checkout fails only its own-check step, on the two
checks that miss below.

Closed: function, timing in every mode at both corners, flat timing across the levels, DRC and LVS,
drop, the die area goals at both levels, utilization, MBIST and scan on the routed netlists with and
without routed delays, the hand-off views with the LEF, netlist and timing-session checks, the lane
budgets and the test description.

Open, each in `signoff/pending` with its figure and cause:

- Shape: the die is 1.69:1 against about 1.6:1. The lanes are as narrow as the corridor's 60% track
  budget allows, and the die area goal sets the height, so no nearer shape meets both goals.
- Clock latency: at the slow corner the SRAMs' clock pins, clocked one buffer stage early on purpose
  for their read paths, stand 0.356 ns (lane) and 0.313 ns (top) before their level's mean, against
  0.3 ns. The flops alone are within 0.10 and 0.07 ns.
- The top's timing views differ from flat timing by up to 0.34 ns on the long `in_data` wires and by
  sign-off's corner scaling of capacitance; the integration notes give the margins to keep.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [012](runs/012-outline-at-56.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [012](runs/012-outline-at-56.rst) |
| core clock, setup at the slow corner | 8.68 ns, 0.26 ns uncertainty, 5% OCV, extracted | lane +1.019 ns, top +0.500 ns | [012](runs/012-outline-at-56.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.075 ns, top +0.052 ns | [012](runs/012-outline-at-56.rst) |
| scan shift, setup at the slow corner | 40 ns | lane +3.257 ns, top +1.301 ns | [012](runs/012-outline-at-56.rst) |
| flat timing across both levels | setup and hold met in every mode | setup +0.500 ns, hold +0.052 ns (both levels extracted) | [012](runs/012-outline-at-56.rst) |
| lane budgets | one set for all four positions | worst slack through a lane's pins +1.490 ns setup, +0.095 ns hold ([lane budgets](doc/lane_budgets.rst)) | [012](runs/012-outline-at-56.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean | flops: top 0.07 ns, lanes 0.10 ns; SRAM clock pins 0.313 and 0.356 ns at slow (open) | [012](runs/012-outline-at-56.rst) |
| die area | lane at most 1,176,000 um2, top at most 5,484,000 um2 | lane 758.4 x 1,549.8 um = 1,175,368 um2, top 3,043.68 x 1,799.28 um = 5,476,433 um2 | [012](runs/012-outline-at-56.rst) |
| outline | top about 1.6:1 | 1.69:1 (open) | [012](runs/012-outline-at-56.rst) |
| utilization | 56% in lanes and top | lane 55.8%, top 55.7% | [012](runs/012-outline-at-56.rst) |
| channels between lanes | at most 25 um | 3.36 um | [012](runs/012-outline-at-56.rst) |
| lane corridor | at most 60% of its tracks | 57% (171 nets on 300 tracks) | [012](runs/012-outline-at-56.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | 10,263 cycles with no update in flight (RTL); 10,298 to the done read-back on the routed netlists, with slow and fast routed delays, each of the 15 fail bits set alone by its planted fault | [012](runs/012-outline-at-56.rst), [013](runs/013-netlist-delays.rst) |
| scan chains | at most 600 flops | 16 chains, at most 506 flops; shift and capture pass on the routed netlists, capture also with routed delays | [012](runs/012-outline-at-56.rst), [013](runs/013-netlist-delays.rst) |
| IR drop, workload | 2% in a lane, 1% at the top | lane 0.099%, top 0.083% | [012](runs/012-outline-at-56.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top | lane 0.078%, top 0.077% | [012](runs/012-outline-at-56.rst) |
| hold buffers | under 10% of cell area | lane 0.96%, top 1.00% | [012](runs/012-outline-at-56.rst) |
| DRC and LVS | clean | both levels clean | [012](runs/012-outline-at-56.rst) |
| hand-off views | LEF and GDS agree, Liberty within 50 ps or 5% of flat timing | LEF: all pins of both levels within 5 nm; Liberty: up to 0.34 ns off (open) | [014](runs/014-handoff-views.rst) |
| power, workload | | lane 22.1 mW, whole block 104.4 mW (typical corner) | [012](runs/012-outline-at-56.rst) |
| mutants | 26 of 30 and 14 of 20 caught | lane 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20 | [015](runs/015-release-1.0.rst) |
| coverage | 90% of lines and branches | 99.6% and 99.2% | [015](runs/015-release-1.0.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,233 logic cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [010](runs/010-both-levels-signoff.rst) |
| top size | about 15,000 cells | 11,198 logic cells | [010](runs/010-both-levels-signoff.rst) |

**RTL freeze** is at commit 043949e: the RTL has not changed since.

Known weaknesses, with details in the run records:

- The sign-off RTL check rests some compare points on random cycles instead of a proof (216 of 5,035 in
  the lane, 73 of 8,693 at the top, all in products and the engine's sum of partial products).
  `make product-proofs` proves the lane's synthesized netlist register by register. The top's netlist
  is proven only from reset, at its ports and the pins of its macros and lanes, and the engine, which
  holds the 73 points, register by register on a synthesis of its own.
- Three mutants of the lanes' MBIST controllers survive in the top's draw. `make mutant-proofs` proves
  27 and 94 without an effect at the ports and macro pins. Mutant 107 changes the A table's BIST
  address pins in cycles where no BIST port of the macro is enabled, and is proven without an effect in
  every other cycle and at every other pin.
- DRC runs without the density rules, LVS treats the SRAMs as black boxes, and drop is static with
  ideal supplies at each level's pins.
- A capture pulse given to `clk` and `reg_clk` at once can load the register port's request into 45
  command flops (run 013); the test description and integration notes ask for separate pulses.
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
| `make sim-model-error-case` | the workload test with an SRAM model that flags an error, which passes only when the bench's last line and exit status report the failure |
| `make lane`, `make top` | synthesis and the layout stages of a level, with its picture and floorplan check |
| `make layout` | both levels to GDS, with the lane's abstract and timing views |
| `make early` | the sign-off command's early checks of both levels |
| `make signoff` | the layout, the full sign-off of the lane and then the top, and the own checks below |
| `make test-description` | the test description for the chip's test controller (*Maribo-IQC test description*), with its flat scan order, from the final layout's scan reports and DEFs and the MBIST runs |
| `make netlist-sdf SDF_CORNER=slow` (or `fast`) | the MBIST run and scan capture on sign-off's netlists with the routed delays of a corner, and the timing checks of the cells and SRAMs |
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, insertion delay, hold buffers, utilization, channels, drop under MBIST, and the lane budgets table against the lane's constraints |
| `make lane-budgets` | the lane budgets table (*Maribo-IQC lane budgets*) from the lane's constraints and the flat timing runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (see *Integration notes*, Hand-off views) |
| `make mutant-proofs` | proofs of the mutants that survive the top's draw, each on the smallest unit around it (`mutant-proofs-case` must refuse a mutant that the bench catches and an address fault) |
| `make timing-correlation` | the flow's 20 worst endpoints of each level, setup at slow and hold at fast, beside sign-off's slack at the same endpoints, within 50 ps or 5% of the path (`timing-correlation-case` must refuse slacks shifted by 0.1 ns) |
| `make check-slew` | each level's worst transition and load in every mode at both corners, against the specification's 2.0 ns (`check-slew-case` must refuse a 0.05 ns limit) |
| `make product-proofs` | proofs of both levels' synthesized netlists that cover the compare points which sign-off rests on random cycles (`product-proofs-case` must refuse one changed gate in a product) |

The build needs the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, OpenROAD's extractor and timer for the lane's
timing views and the hold check before the hold ECO, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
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
