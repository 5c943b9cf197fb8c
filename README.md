# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a 400 MHz real-time spectrum analyzer ASIC.
It corrects the FFT's output four bins per cycle at 115.2 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level of release 1.2, 2,978.40 by 1,840.86 um: four lanes of 742.08 um, 3.36 um apart,
above the 257.04 um band with its three 64x64 SRAMs (picture made by `make pictures`).*

**Status: release 1.2 at commit 2f4ea9d, on release 1.1 (commit bd600df). Both give SIGNOFF PASS at
both levels, normal and release bars; the own checks that still fail are listed below.**

Release 1.1 makes the flow time its wires as sign-off does ([run 016](runs/016-flow-against-signoff.rst)):
one extraction read for each corner with sign-off's capacitance scale, the lane's views and a hold ECO
on sign-off's own extractor and timer, a capture-mode ECO for the test bypass of the resets, a 2.0 ns
transition limit, and SRAM clocks held to the registers' bound. It also settles the verification
weaknesses that release 1.0 left ([run 017](runs/017-proofs-and-checks.rst)). Release 1.2 narrows the
lane to 742.08 um, so that the top is 1.618:1 at both die area goals ([run 019](runs/019-narrower-lane.rst)).
Both releases were built and signed off from clean checkouts ([run 018](runs/018-release-1.1.rst),
[run 020](runs/020-release-1.2.rst)).

Closed since release 1.0:

- Flow timing against sign-off: the flow's worst endpoints agree with sign-off's within 50 ps or 5%
  (run 016, with the one hold difference that led to the hold ECO).
- Transitions: every level under the specification's 2.0 ns in every mode (run 016).
- SRAM clock pins: within 0.3 ns of their level's mean at both corners in release 1.2 (run 020).
- Shape: release 1.2's top is 1.618:1, within 0.05 of 1.6:1 (run 019).
- The bench's failure line after a model error, the full register-port load, the mutant and product
  proofs, the top's proof start and the flat timing annotation (run 017).
- DRC with the kit's extra rules on the final layouts of both levels, in both releases (runs 018 and 020).

Open, each in `signoff/pending` with its figure and cause:

- Release 1.1: one register of the top's `clk` tree stands 0.339 ns from the mean at the slow corner,
  against 0.3 ns (the tree's skew is 0.437 ns there), and the top is 1.69:1.
- Release 1.2: flat timing across both levels misses hold by 12 ps at the fast corner on 26 of the
  distributor's beat registers, where sign-off and a fresh timing session of the hand-off files read
  +0.056 ns.
- Both releases: the timing correlation fails on one endpoint, a lane's `scan_en`, which only the flow
  times at the core clock; every endpoint that both time agrees.
- The top's timing views: the fast corner and every output now agree with flat timing, but at the slow
  corner 100 beat input arcs still miss by up to 0.131 ns (release 1.0: 0.336 ns).
- Two bad cases could not fail on the released builds and were mended after the release commits: the
  product proofs' case named a synthesized instance that the lane's new synthesis no longer has, and the
  correlation's case shifted slacks by 0.1 ns, inside the 5% tolerance of the lane's paths. Both now
  refuse their broken input (commits after 2f4ea9d).

## Targets and results

| target | specification | measured, release 1.2 | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [020](runs/020-release-1.2.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [020](runs/020-release-1.2.rst) |
| core clock, setup at the slow corner | 8.68 ns, 0.26 ns uncertainty, 5% OCV, extracted | lane +0.942 ns, top +0.103 ns | [020](runs/020-release-1.2.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.074 ns, top +0.056 ns | [020](runs/020-release-1.2.rst) |
| scan shift, setup at the slow corner | 40 ns | lane +3.052 ns, top +0.942 ns | [020](runs/020-release-1.2.rst) |
| flat timing across both levels | setup and hold met in every mode | setup met; hold 12 ps short on 26 beat registers at fast (open) | [020](runs/020-release-1.2.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean | met at both corners, SRAM clock pins included | [020](runs/020-release-1.2.rst) |
| signal transition | at most 2.0 ns | lane 1.78 ns, top 1.84 ns at slow | [016](runs/016-flow-against-signoff.rst), [020](runs/020-release-1.2.rst) |
| flow against sign-off | the flow's worst 20 endpoints within 50 ps or 5% | all that both time (one endpoint that only the flow times, open) | [016](runs/016-flow-against-signoff.rst) |
| die area | lane at most 1,176,000 um2, top at most 5,484,000 um2 | lane 742.08 x 1,583.82 um = 1,175,321 um2, top 2,978.40 x 1,840.86 um = 5,482,817 um2 | [020](runs/020-release-1.2.rst) |
| outline | top about 1.6:1 | 1.618:1 | [019](runs/019-narrower-lane.rst) |
| utilization | 56% in lanes and top | lane 55.9%, top 55.3% | [020](runs/020-release-1.2.rst) |
| channels between lanes | at most 25 um | 3.36 um | [020](runs/020-release-1.2.rst) |
| lane corridor | at most 80% of its tracks, judged by the router | 75% (173 nets on 232 tracks) | [019](runs/019-narrower-lane.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | 10,283 cycles (RTL bench); 10,298 to the done read-back on the routed netlists with slow and fast routed delays, each of the 15 fail bits set alone by its planted fault | [020](runs/020-release-1.2.rst) |
| scan chains | at most 600 flops | 16 chains, at most 506 flops; shift and capture pass on the routed netlists, capture also with routed delays | [020](runs/020-release-1.2.rst) |
| IR drop, workload | 2% in a lane, 1% at the top | lane 0.065%, top 0.097% | [020](runs/020-release-1.2.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top | lane 0.079%, top 0.075% | [020](runs/020-release-1.2.rst) |
| DRC and LVS | clean | both levels clean, the kit's extra DRC rules included | [020](runs/020-release-1.2.rst) |
| hand-off views | LEF and GDS agree, Liberty within 50 ps or 5% of flat timing | LEF: every pin within 5 nm; Liberty: fast corner and outputs within, slow input arcs up to 0.131 ns off (open) | [016](runs/016-flow-against-signoff.rst), [020](runs/020-release-1.2.rst) |
| power, workload | | lane 22.3 mW, whole block 105.1 mW (typical corner) | [020](runs/020-release-1.2.rst) |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 18 of 20; survivors 27 and 94 proven without effect, 107 on ignored pins only | [017](runs/017-proofs-and-checks.rst) |
| coverage | 90% of lines and branches | 99.6% and 99.2% | [020](runs/020-release-1.2.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,233 logic cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [010](runs/010-both-levels-signoff.rst) |
| top size | about 15,000 cells | 11,198 logic cells | [010](runs/010-both-levels-signoff.rst) |

**RTL freeze** is at commit 043949e: the RTL has not changed since.

Known weaknesses, with details in the run records:

- The sign-off RTL check rests 216 lane and 72 top compare points on random cycles. `make product-proofs`
  proves the lane's netlist register by register, the top's from reset and its engine alone register by
  register, but not the top's points register by register in its own netlist (run 017).
- Mutant 107 of the lanes' MBIST controllers survives: it changes BIST address pins while the macro
  ignores them (run 017).
- The flow's own timing still reads the router's extraction; only the hold ECO and the lane's views use
  sign-off's extractor, whose resistance on the tree's non-default-rule nets is over twice the router's
  (run 016).
- The capture-mode ECO repairs the test bypass of the resets on the routed design; the layout's own mode
  never times it (run 016).
- DRC runs without the density rules, LVS treats the SRAMs as black boxes, and drop is static with
  ideal supplies at each level's pins.
- A capture pulse given to `clk` and `reg_clk` at once can load the register port's request into 45
  command flops (run 013); the test description and integration notes ask for separate pulses.
- A lane sign-off run in December stopped with no verdict; its remains were overwritten, and a kill or
  time limit from outside is the likely cause (run 017).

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
