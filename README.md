# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a 400 MHz real-time spectrum analyzer ASIC.
It corrects the FFT's output four bins per cycle at 115.2 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level of release 1.5, 2,978.40 by 1,840.86 um: four lanes of 742.08 um, 3.36 um apart,
above the 257.04 um band with its three 64x64 SRAMs (picture made by `make pictures`).*

**Status: release 1.5 at commit 5086ce8 (tag `v1.5`) is a metal-only change on release 1.4, commit
aa9df4b (tag `v1.4`). Both give SIGNOFF PASS at both levels, normal and release bars, built from a
clean checkout, and every own check and hand-off check passes on their layouts
([run 023](runs/023-release-1.4.rst), [run 024](runs/024-release-1.5.rst)). `signoff/pending` is
empty.**

Release 1.4 puts spare cells into both levels: 15 groups of 21 cells in each lane and 16 along the top's
band, every standard cell within 215 um of a group along the routing directions, with room made by
shared tie cells and the lane's area recovery (*Maribo-IQC specification*, Spare cells). Release 1.5
adds the frame slip status, `STATUS.frame_error`, with `ID` version 0x02 (*Maribo-IQC specification*,
Frame errors), as a fix after tape-out would be made: from 14 spare gates and one spare flop of release
1.4, connected by name on its routed top, with only the 38 changed nets routed and every other wire
held. Release 1.5 keeps release 1.4's base layers, pins and outline (sign-off's frozen check), and its
GDS differs from release 1.4's on Metal1 to Metal5 and Via1 to Via4 alone. The RTL and bench change
is a patch in `eco/` that the build applies to a copy, so that the frozen sources rebuild release
1.4's database byte for byte.

Release 1.1 (commit bd600df) made the flow time its wires as sign-off does
([run 016](runs/016-flow-against-signoff.rst)) and settled the verification weaknesses that release 1.0
left ([run 017](runs/017-proofs-and-checks.rst)). Release 1.2 (commit 2f4ea9d) narrowed the lane to
742.08 um, so that the top is 1.618:1 at both die area goals ([run 019](runs/019-narrower-lane.rst)).
Release 1.3 (commit 1c7b233) mended the own checks that release 1.2 left failing
([run 021](runs/021-own-checks-closed.rst)). Each release was built and signed off from a clean checkout
([run 018](runs/018-release-1.1.rst), [run 020](runs/020-release-1.2.rst), [run 022](runs/022-release-1.3.rst),
[run 023](runs/023-release-1.4.rst), [run 024](runs/024-release-1.5.rst)).

Closed since release 1.3:

- Spare cells at both levels, clocked from the start and out of the scan chains, which keep the
  lengths of release 1.3 (run 023).
- The metal-only change: the frame slip status from spares, proven equal to the patched RTL, routed
  with every other net held, the clock trunks kept clear, and frozen against release 1.4 (run 024).
- The README's table gives the hold buffers against their budget, and the specification says that
  the drop shares are of the nominal 1.20 V.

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

| target | specification | measured, release 1.5 (release 1.4 where it differs) | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [024](runs/024-release-1.5.rst) |
| latency, fixed | at most 12 cycles | 11 on every beat | [024](runs/024-release-1.5.rst) |
| core clock, setup at the slow corner | 8.68 ns, 0.26 ns uncertainty, 5% OCV, extracted | lane +0.432 ns, top +0.119 ns (release 1.4: +0.122 ns) | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.088 ns, top +0.038 ns | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| flat timing across both levels | setup and hold met in every mode | met in every mode at both corners: setup +0.119 ns, hold +0.038 ns, shift setup +0.283 ns | [024](runs/024-release-1.5.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean, each lane's mean within 0.3 ns of the top's | met at both corners, spare flops included; lanes' means 0.193 to 0.282 ns before the top's at slow (release 1.4: 0.273) | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| signal transition | at most 2.0 ns | lane 1.84 ns, top 1.89 ns at slow, in every mode | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| hold buffers | under 10% of cell area | lane 1.41%, top 1.37% | [023](runs/023-release-1.4.rst) |
| flow against sign-off | the flow's worst 20 endpoints within 50 ps or 5% | met at both levels; at release 1.5 against release 1.4's flow database | [024](runs/024-release-1.5.rst) |
| die area | lane at most 1,176,000 um2, top at most 5,484,000 um2 | lane 742.08 x 1,583.82 um = 1,175,321 um2, top 2,978.40 x 1,840.86 um = 5,482,817 um2 | [023](runs/023-release-1.4.rst) |
| outline | top about 1.6:1 | 1.618:1 | [019](runs/019-narrower-lane.rst) |
| utilization | 56% in lanes and top, spares counted | lane 55.9%, top 55.8% | [023](runs/023-release-1.4.rst) |
| spare cells | a group within about 200 um of every cell | lane 15 groups, every cell within 214.1 um; top 16 groups, 208.7 um; 15 top spares used by release 1.5 | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| metal-only change | base layers, pins and outline of release 1.4 kept | sign-off's frozen check passes: no cell added, removed, resized or moved, 38 nets rerouted; Metal1 to Metal5 and Via1 to Via4 differ, nothing else | [024](runs/024-release-1.5.rst) |
| channels between lanes | at most 25 um | 3.36 um | [023](runs/023-release-1.4.rst) |
| lane corridor | at most 80% of its tracks, judged by the router | 75% (173 nets on 232 tracks) | [019](runs/019-narrower-lane.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros | 10,283 cycles (RTL bench); 10,298 (slow) and 10,300 (fast) to the done read-back on the routed netlists with routed delays (release 1.4: 10,300 at both), each of the 15 fail bits set alone by its planted fault | [024](runs/024-release-1.5.rst) |
| scan chains | at most 600 flops | 16 chains, at most 507 flops (506 in release 1.4); shift and capture pass on the routed netlists, capture also with routed delays | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| IR drop, workload | 2% in a lane, 1% at the top, of the nominal 1.20 V | lane 0.121%, top 0.098% | [023](runs/023-release-1.4.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top, of the nominal 1.20 V | lane 0.079%, top 0.079% | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| DRC and LVS | clean | both levels clean, the kit's extra DRC rules included | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| hand-off views | LEF and GDS agree, Liberty within 50 ps or 5% of flat timing | LEF: every pin within 5 nm; Liberty: every arc within 12 ps at slow and 7 ps at fast; hand-off netlist proven equal to the RTL (release 1.5: the patched RTL); a timing session from the hand-off files within 0.1 ps of sign-off | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| power, workload | | lane 22.5 mW, whole block 106.8 mW (typical corner) | [023](runs/023-release-1.4.rst), [024](runs/024-release-1.5.rst) |
| mutants | 26 of 30 and 14 of 20 caught | top 30 of 30 and 18 of 20 on release 1.5's RTL (29 of 30 on release 1.4's); survivors 27 and 94 proven without effect, 107 on ignored pins only | [017](runs/017-proofs-and-checks.rst), [024](runs/024-release-1.5.rst) |
| coverage | 90% of lines and branches | 99.6% and 99.2% | [024](runs/024-release-1.5.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,233 logic cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [010](runs/010-both-levels-signoff.rst) |
| top size | about 15,000 cells | 11,198 logic cells | [010](runs/010-both-levels-signoff.rst) |

**RTL freeze** is at commit 043949e: the RTL has not changed since. Release 1.5's change stands as the
patch `eco/frame_error.patch`, which the build applies to a copy.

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
- At release 1.5 the timing correlation compares the flow's reports of release 1.4's database with
  sign-off of the ECO's top, since the ECO stage times nothing itself; the ECO's own paths are judged
  by sign-off alone (run 024).
- The lane's area recovery took its setup slack at slow from +0.944 to +0.432 ns to make room for
  the spares (run 023).
- The top's test bypass of `rst_n` to the output register runs through about 50 repeaters along the
  band. The capture-mode ECO repairs it 0.4 ns inside its bound, since the router's timer read it
  0.25 ns quicker than sign-off (run 023); the chain itself stays.
- The ECO keeps changed nets off the clock trunks with thin blockages, left out within 3 um of a
  changed net's cells, and by keeping them mostly off Metal5; the top's mean clock arrival still
  moves 8 ps at slow, and lane 0's mean stands 0.282 ns before it against 0.3 ns (run 024). The
  router's global routing regions, which would have been the plain way, had no effect.
- The ECO's gates were chosen by hand from the netlist, since no tool computes a patch; the result is
  proven equal to the patched RTL by the equivalence checker and by sign-off (run 024).
- Spare spacing is measured to each group's centre. In the top's crowded middle a group's cells
  spread over up to 90 by 35 um of free sites (run 023).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, checks that the committed test vectors are what the model
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks, then the patched
model, vectors and bench of release 1.5, builds the lane through
placement with its floorplan check and the equivalence of its netlist with the RTL, and runs the early
sign-off checks of both levels. Other targets:

| command | what it does |
|---|---|
| `make sim` | every bench test in the four-state simulator (`TESTS=name` for one) |
| `make sim-model-error-case` | the workload test with an SRAM model that flags an error, which passes only when the bench's last line and exit status report the failure |
| `make lane`, `make top` | synthesis and the layout stages of a level, with its picture and floorplan check |
| `make layout` | both levels to GDS, with the lane's abstract and timing views |
| `make early` | the sign-off command's early checks of both levels |
| `make signoff` | the layout, the full sign-off of the lane and then of the top, and the own checks below |
| `make test-description` | the test description for the chip's test controller (*Maribo-IQC test description*), with its flat scan order, from the final layout's scan reports and DEFs and the MBIST runs |
| `make netlist-sdf SDF_CORNER=slow` (or `fast`) | the MBIST run and scan capture on sign-off's netlists with the routed delays of a corner, and the timing checks of the cells and SRAMs |
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, insertion delay, transitions, hold buffers, utilization, channels, shape, drop under MBIST, the lane budgets table against the lane's constraints, the mutant and product proofs, the timing correlation and the generated documents (`make checks-cases` runs the bad case of each) |
| `make lane-budgets` | the lane budgets table (*Maribo-IQC lane budgets*) from the lane's constraints and the flat timing runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (see *Integration notes*, Hand-off views) |
| `make mutant-proofs` | proofs of the mutants that survive the top's draw, each on the smallest unit around it (`mutant-proofs-case` must refuse a mutant that the bench catches and an address fault) |
| `make timing-correlation` | the flow's 20 worst endpoints of each level, setup at slow in the flow's mode and in capture and hold at fast, beside sign-off's slack at the same endpoints in the same modes, within 50 ps or 5% of the path; endpoints that only the flow times are listed (`timing-correlation-case` must refuse slacks shifted by 1 ns) |
| `make docs-current` | the test description, its flat scan order and the lane budgets table generated again from the final layout, which must equal the committed files (`docs-current-case` must refuse a changed scan position) |
| `make check-slew` | each level's worst transition and load in every mode at both corners, against the specification's 2.0 ns (`check-slew-case` must refuse a 0.05 ns limit) |
| `make sim-cases` | bench runs on broken copies of the RTL, each of which must fail: the frame slip term tied low, a clear that wins over a slip, and MBIST fail bits shown before done |
| `make product-proofs` | proofs of both levels' synthesized netlists that cover the compare points which sign-off rests on random cycles (`product-proofs-case` must refuse one changed gate in a product) |

The build needs the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, OpenROAD's extractor and timer for the lane's
timing views and the hold check before the hold ECO, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
with its SRAM macros. Results go to `build/`, which is never committed.

### Building release 1.5

Release 1.5, the 115.2 MHz grade, is built from its tag, `v1.5` (commit 5086ce8), in a checkout of
its own: `git checkout v1.5`, then `make layout` and `make signoff` as above. Its build makes release
1.4's routed top from the same files first and applies the metal-only change to it, so it takes
about ten minutes longer than a plain build. Main carries release 1.5's frame slip status in its own
sources and no longer holds the metal-only ECO stage.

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
