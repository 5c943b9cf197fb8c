# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a 400 MHz real-time spectrum analyzer ASIC.
It corrects the FFT's output four bins per cycle at 115.2 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level of release 1.3, 2,978.40 by 1,840.86 um: four lanes of 742.08 um, 3.36 um apart,
above the 257.04 um band with its three 64x64 SRAMs (picture made by `make pictures`).*

**Status: release 1.3 at commit 1c7b233. It gives SIGNOFF PASS at both levels, normal and release
bars, built from a clean checkout, and every own check and hand-off check passes on its layouts
([run 022](runs/022-release-1.3.rst)). `signoff/pending` is empty.**

Release 1.1 (commit bd600df) made the flow time its wires as sign-off does
([run 016](runs/016-flow-against-signoff.rst)) and settled the verification weaknesses that release 1.0
left ([run 017](runs/017-proofs-and-checks.rst)). Release 1.2 (commit 2f4ea9d) narrowed the lane to
742.08 um, so that the top is 1.618:1 at both die area goals ([run 019](runs/019-narrower-lane.rst)).
Release 1.3 mends the own checks that release 1.2 left failing ([run 021](runs/021-own-checks-closed.rst)):
flat timing reads the top's constraints resolved as sign-off resolves them, each input pin of the top
meets a buffer beside it so that the top's timing views hold, the layout stages time a gate's inputs
one by one as sign-off does, and the generated test description and lane budgets are checked against
the final layout. Each release was built and signed off from a clean checkout
([run 018](runs/018-release-1.1.rst), [run 020](runs/020-release-1.2.rst), [run 022](runs/022-release-1.3.rst)).

Closed since release 1.2:

- Flat timing across both levels: setup and hold met in every mode at both corners, at sign-off's own
  figures (top +0.291 ns setup, +0.030 ns hold), run 022. The 12 ps hold miss of release 1.2 came from
  the check, which took the lanes' registers into the mean clock arrival of the port budgets (run 021).
- The top's timing views: every one of the 1,490 arcs of each corner within 8 ps of flat timing (run
  022); release 1.2 missed by up to 0.131 ns on the `in_data` inputs, whose pins met 0.40 pF of wire
  (run 021).
- The timing correlation: the flow's 20 worst endpoints of each level, setup at slow in the flow's
  mode and in capture and hold at fast, within 50 ps or 5% of sign-off at both levels (run 022).
- The test description and its scan order, which release 1.2 handed off for release 1.1's layout, are
  generated again and held to the final layout by `make docs-current` (run 021).

Closed since release 1.0 (runs 016 to 020): flow timing on sign-off's parasitics, the 2.0 ns transition
limit, the SRAM clock pins within 0.3 ns, the 1.618:1 shape, the bench's failure line after a model
error, the full register-port load, the mutant and product proofs, the top's proof start, the flat
timing annotation, and DRC with the kit's extra rules on both levels.

Open: nothing in `signoff/pending`. The known weaknesses are listed below the results table.

## Targets and results

| target | specification | measured, release 1.3 | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [022](runs/022-release-1.3.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [022](runs/022-release-1.3.rst) |
| core clock, setup at the slow corner | 8.68 ns, 0.26 ns uncertainty, 5% OCV, extracted | lane +0.944 ns, top +0.291 ns | [022](runs/022-release-1.3.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.067 ns, top +0.030 ns | [022](runs/022-release-1.3.rst) |
| scan shift, setup at the slow corner | 40 ns | lane +3.191 ns, top +1.890 ns | [022](runs/022-release-1.3.rst) |
| flat timing across both levels | setup and hold met in every mode | met in every mode at both corners: setup +0.291 ns, hold +0.030 ns | [021](runs/021-own-checks-closed.rst), [022](runs/022-release-1.3.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean | met at both corners, SRAM clock pins included; lanes' means within 0.206 ns of the top's | [022](runs/022-release-1.3.rst) |
| signal transition | at most 2.0 ns | lane 1.73 ns, top 1.80 ns at slow, in every mode | [016](runs/016-flow-against-signoff.rst), [022](runs/022-release-1.3.rst) |
| flow against sign-off | the flow's worst 20 endpoints within 50 ps or 5% | met at both levels, setup in the flow's mode and in capture, and hold; the scan enable pins, which only the flow times, are listed | [021](runs/021-own-checks-closed.rst), [022](runs/022-release-1.3.rst) |
| die area | lane at most 1,176,000 um2, top at most 5,484,000 um2 | lane 742.08 x 1,583.82 um = 1,175,321 um2, top 2,978.40 x 1,840.86 um = 5,482,817 um2 | [022](runs/022-release-1.3.rst) |
| outline | top about 1.6:1 | 1.618:1 | [019](runs/019-narrower-lane.rst) |
| utilization | 56% in lanes and top | lane 55.8%, top 55.4% | [022](runs/022-release-1.3.rst) |
| channels between lanes | at most 25 um | 3.36 um | [022](runs/022-release-1.3.rst) |
| lane corridor | at most 80% of its tracks, judged by the router | 75% (173 nets on 232 tracks) | [019](runs/019-narrower-lane.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | 10,283 cycles (RTL bench); 10,298 (slow) and 10,300 (fast) to the done read-back on the routed netlists with routed delays, each of the 15 fail bits set alone by its planted fault | [022](runs/022-release-1.3.rst) |
| scan chains | at most 600 flops | 16 chains, at most 506 flops; shift and capture pass on the routed netlists, capture also with routed delays | [022](runs/022-release-1.3.rst) |
| IR drop, workload | 2% in a lane, 1% at the top | lane 0.062%, top 0.091% | [022](runs/022-release-1.3.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top | lane 0.079%, top 0.075% | [022](runs/022-release-1.3.rst) |
| DRC and LVS | clean | both levels clean, the kit's extra DRC rules included | [022](runs/022-release-1.3.rst) |
| hand-off views | LEF and GDS agree, Liberty within 50 ps or 5% of flat timing | LEF: every pin within 5 nm; Liberty: every arc within 8 ps at slow and 4 ps at fast | [021](runs/021-own-checks-closed.rst), [022](runs/022-release-1.3.rst) |
| power, workload | | lane 22.2 mW, whole block 105.2 mW (typical corner) | [022](runs/022-release-1.3.rst) |
| mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 18 of 20; survivors 27 and 94 proven without effect, 107 on ignored pins only | [017](runs/017-proofs-and-checks.rst) |
| coverage | 90% of lines and branches | 99.6% and 99.2% | [022](runs/022-release-1.3.rst) |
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
- The top's input and output registers stand where the placer puts them along the band, not against
  their pins as the plan first had them: held there, the beat wires need about 5,000 um2 of repeaters
  and the top goes over 56% utilization (runs 016 and 021). Each input pin meets a buffer beside it
  instead, so that the block's views stay true.
- The flow's worst setup endpoints in its own mode are the scan flops' enable pins, which it times
  with `scan_en` free at the core clock and which sign-off never times; the correlation lists them
  and compares the rest (run 021).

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
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, insertion delay, transitions, hold buffers, utilization, channels, shape, drop under MBIST, the lane budgets table against the lane's constraints, the mutant and product proofs, the timing correlation and the generated documents (`make checks-cases` runs the bad case of each) |
| `make lane-budgets` | the lane budgets table (*Maribo-IQC lane budgets*) from the lane's constraints and the flat timing runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (see *Integration notes*, Hand-off views) |
| `make mutant-proofs` | proofs of the mutants that survive the top's draw, each on the smallest unit around it (`mutant-proofs-case` must refuse a mutant that the bench catches and an address fault) |
| `make timing-correlation` | the flow's 20 worst endpoints of each level, setup at slow in the flow's mode and in capture and hold at fast, beside sign-off's slack at the same endpoints in the same modes, within 50 ps or 5% of the path; endpoints that only the flow times are listed (`timing-correlation-case` must refuse slacks shifted by 1 ns) |
| `make docs-current` | the test description, its flat scan order and the lane budgets table generated again from the final layout, which must equal the committed files (`docs-current-case` must refuse a changed scan position) |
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
