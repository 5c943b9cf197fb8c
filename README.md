# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a real-time spectrum analyzer ASIC. It
corrects the FFT's output four bins per cycle at 122.88 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level of release 2.0, 2,978.40 by 1,840.86 um: four lanes of 742.08 um, 3.36 um apart,
above the 257.04 um band with its three 64x64 SRAMs (picture made by `make pictures`).*

**Status: release 2.0, the 122.88 MHz grade, at commit d92db88 (tag `v2.0` on the commit that records
its figures) gives SIGNOFF PASS at both levels at 8.138 ns, normal and release bars, built from a clean
checkout, and every own, hand-off and netlist check passes on its layouts
([run 027](runs/027-release-2.0.rst)). `signoff/pending` is empty. The figures below come from that
build.**

Release 2.0 is the 122.88 MHz grade (8.138 ns) of the block, for a 491.52 MS/s converter, and drops
into release 1.5's place in the chip: the same function, register map and `ID`, the same latency, die,
outlines, pins and test protocol (*Integration notes*, Release 2.0 against release 1.5). Release 1.5,
the 115.2 MHz grade, stays buildable from its tag `v1.5` (commit 5086ce8); main carries its frame slip
status in the sources and no longer holds its metal-only ECO stage.

What release 2.0 changed, with the reports that called for it:

- RTL: the MBIST fail bits read 0 until done and are shown together with it, since at 8.138 ns the
  locked bench read them early (design review T4, commit 6952a5e); the top's MBIST write data flop has
  a copy beside each of the three 64x64 macros, since the write data into the far macro was the top's
  worst path of release 1.5 and would miss by about 0.42 ns (T1, commit 50fe4bb). The datapath gains no
  stage, and the shared march sequencer keeps its stages (T2).
- Clocks and constraints: 8.138 ns in func, capture and mbist at both levels, lane budgets of 3.8 ns each
  side, the flow aiming at +0.1 ns, and the test-mode reset bound kept at release 1.5's 8.68 ns, the
  tester's wait, since the test protocol is unchanged (run 026).
- Layout: the top's pins placed from release 1.5's routed DEF and checked against it (`make check-pins`);
  the top's spare groups placed where they reach the band's cells, 14 of them instead of 16 to keep the
  top at 56% (run 026); the routed electrical ECO mends setup by sizing alone (run 026).
- Netlist benches: clocked at the constraints' period, scan capture at speed one core period after the
  last shift edge, runs with a stuck cell in the last word read, and bad cases moved to the new period
  (design review T2 and T3).

## Targets and results

| target | specification | measured, release 2.0 | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [027](runs/027-release-2.0.rst) |
| latency, fixed | at most 12 cycles; 11 in every grade | 11 on every beat | [027](runs/027-release-2.0.rst) |
| core clock, setup at the slow corner | 8.138 ns (122.88 MHz), 0.26 ns uncertainty, 5% OCV, extracted | lane +0.310 ns, top +0.188 ns (release 1.5 at 8.68 ns: +0.432 and +0.119 ns); `period_ns` 8.138 at both levels | [027](runs/027-release-2.0.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.092 ns, top +0.033 ns (release 1.5: +0.088 and +0.038 ns) | [027](runs/027-release-2.0.rst) |
| flat timing across both levels | setup and hold met in every mode | met in every mode at both corners: setup +0.188 ns, hold +0.033 ns, shift setup +1.394 ns | [027](runs/027-release-2.0.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean, each lane's mean within 0.3 ns of the top's | met at both corners; lanes' means 0.238 to 0.271 ns before the top's at slow (release 1.5: 0.202 to 0.282), their clock pins 33 ps apart (63 ps) | [027](runs/027-release-2.0.rst) |
| signal transition | at most 2.0 ns | lane 1.78 ns, top 1.84 ns at slow, in every mode | [027](runs/027-release-2.0.rst) |
| hold buffers | under 10% of cell area | lane 1.30%, top 1.30% | [027](runs/027-release-2.0.rst) |
| flow against sign-off | the flow's worst 20 endpoints within 50 ps or 5% | met at both levels, 0 endpoints beyond | [027](runs/027-release-2.0.rst) |
| die area | lane at most 1,176,000 um2, top at most 5,484,000 um2; release 1.5's die | lane 742.08 x 1,583.82 um = 1,175,321 um2, top 2,978.40 x 1,840.86 um = 5,482,817 um2, as in release 1.5 | [027](runs/027-release-2.0.rst) |
| outline | top about 1.6:1 | 1.618:1 | [027](runs/027-release-2.0.rst) |
| top pins | where release 1.5 has them | all 379 pins with release 1.5's name, layer, shape, place and order (`make check-pins`); none moved | [027](runs/027-release-2.0.rst) |
| utilization | 56% in lanes and top, spares counted | lane 55.9% (201,447 um2 of cells; release 1.5: 200,840), top 55.9% (279,125 um2; 278,421) | [027](runs/027-release-2.0.rst) |
| spare cells | a group within about 200 um of every cell; the layout check holds 215 um | lane 15 groups, every cell within 211.2 um; top 14 groups (16 in release 1.5), 204.3 um | [026](runs/026-top-area-at-8.138.rst), [027](runs/027-release-2.0.rst) |
| channels between lanes | at most 25 um | 3.36 um | [027](runs/027-release-2.0.rst) |
| lane corridor | at most 80% of its tracks, judged by the router | 75% (173 nets on 232 tracks) in release 1.2, not measured again | [019](runs/019-narrower-lane.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros; the locked bench's idle-engine run exactly 10,263 | 10,263 on the locked bench, 10,278 in sign-off's figure; 10,307 on the final netlists, 10,297 (slow) and 10,307 (fast) with routed delays, each of the 15 fail bits set alone by its planted fault, and by a stuck cell in the last word read | [027](runs/027-release-2.0.rst) |
| MBIST status | fail bits read with done | the fail bits read 0 until done and are shown with it (design review T4) | [027](runs/027-release-2.0.rst) |
| scan chains | at most 600 flops | 16 chains of at most 507 flops (506 or 507, and 91 on `reg_clk`); shift and capture pass on the routed netlists, capture at speed also with routed delays, no unknown | [027](runs/027-release-2.0.rst) |
| IR drop, workload | 2% in a lane, 1% at the top, of the nominal 1.20 V | lane 0.092%, top 0.098% | [027](runs/027-release-2.0.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top, of the nominal 1.20 V | lane 0.084%, top 0.082% | [027](runs/027-release-2.0.rst) |
| DRC and LVS | clean | both levels clean, the kit's extra DRC rules included | [027](runs/027-release-2.0.rst) |
| hand-off views | LEF and GDS agree, Liberty within 50 ps or 5% of flat timing | LEF: every pin within 5 nm; Liberty: every arc within 16 ps at slow and 11 ps at fast; hand-off netlist proven equal to the RTL; a timing session from the hand-off files within 0.1 ps of sign-off | [027](runs/027-release-2.0.rst) |
| power, workload | recorded against release 1.5's 106.8 mW | lane 23.67 mW, whole block 112.2 mW (typical corner), 5.0% above release 1.5 | [027](runs/027-release-2.0.rst) |
| mutants | 26 of 30 and 14 of 20 caught | lane 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20; survivors 94 proven without effect, 107 on ignored pins only | [017](runs/017-proofs-and-checks.rst), [027](runs/027-release-2.0.rst) |
| coverage | 90% of lines and branches | lane 99.5% and 97.1%, top 99.6% and 99.2% | [027](runs/027-release-2.0.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,381 synthesized cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [027](runs/027-release-2.0.rst) |
| top size | about 15,000 cells | 11,887 synthesized cells | [027](runs/027-release-2.0.rst) |

The RTL changed for this grade in two commits, each named with the report that called for it: 6952a5e (the
MBIST fail bits with done, design review T4) and 50fe4bb (the top's MBIST write data copies, T1).

Known weaknesses, with details in the run records:

- The top stands at 55.90% with 761 um2 to spare, and its area moves by several thousand um2 from one
  layout of the same netlist to the next, as the timing-driven placement settles differently (run
  026). Any change to the top needs its area checked first. It carries 14 spare groups instead of
  release 1.5's 16 for that room.
- The 64x64 macros' input hold at the fast corner takes about 2,100 um2 of hold buffers on their
  `A_DIN` pins. A stage of the top's clock tree is about 0.3 ns at slow, so their clock leaf could not
  be moved up to clock them earlier within the 0.3 ns bound (run 026).
- In release 1.5 the MBIST fail bits are loaded some cycles before `done` is set, so a status read in
  between shows fail bits with `done` low; a test program for release 1.5 must read them only with
  `done` (design review T4). Release 2.0 shows them with `done`.
- The netlist MBIST runs with a stuck cell in the last word read (lane 3's spur table at 511 and the
  top's second capture table at 63) set that table's fail bit, but a stuck cell is also caught by the
  earlier reads of that word, so these runs do not isolate the compare of the very last read. A model
  that corrupts only the final read of that word set the fail bit alone on the synthesized netlists in
  a trial; it is not part of the benches.
- At-speed scan capture asks the tester to drop `scan_en` within 1 ns of the last shift edge, which is
  the budget at which the layout times it at the core clock; the scan bench does so.
- The sign-off RTL check rests 216 lane and 72 top compare points on random cycles. `make product-proofs`
  proves the lane's netlist register by register, the top's from reset and its engine alone register by
  register, but not the top's points register by register in its own netlist (run 017).
- Mutant 107 of the lanes' MBIST controllers survives: it changes BIST address pins while the macro
  ignores them (run 017).
- The flow's own timing still reads the router's extraction; only the hold ECO and the lane's views use
  sign-off's extractor, whose resistance on the tree's non-default-rule nets is over twice the router's
  (run 016).
- The capture-mode ECO repairs the test bypass of the resets on the routed design; the layout's own mode
  never times it (run 016). The bypass to the output register runs through about 50 repeaters along the
  band and is repaired 0.4 ns inside its 8.68 ns bound, since the router's timer read it 0.25 ns quicker
  than sign-off (run 023).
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
- Spare spacing is measured to each group's centre, and a group's cells spread over free sites near
  its point (run 023).
- `signoff run --release` leaves out the kit's extra DRC rules for a design of over 10,000 cells, so
  they are run by the normal bars of `make signoff` alone (run 027).
- The kit's cells at the ends of the band's rows draw NWell 0.24 um and pSD 0.07 um past the top's left
  and right edges, as in release 1.5; the hand-off view check notes it, and the integration notes ask
  the chip's placement to leave that room (run 027).
- The late-read case of the netlist runs with routed delays is refused at 8.138 ns and passes at 8.68 ns
  with a read at 8.2 ns; a read at 8.0 ns, the first choice, was caught at slow only (run 027).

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
| `make signoff` | the layout, the full sign-off of the lane and then of the top, and the own checks below |
| `make test-description` | the test description for the chip's test controller (*Maribo-IQC test description*), with its flat scan order, from the final layout's scan reports and DEFs and the MBIST runs |
| `make netlist-sdf SDF_CORNER=slow` (or `fast`) | the MBIST run, clean, with a stuck cell in each table and in the last word read, and scan capture at speed, on sign-off's netlists with the routed delays of a corner at the constraints' period, and the timing checks of the cells and SRAMs |
| `make check-pins` | the routed top's die area and every pin's name, direction, layer, shape, place and order against release 1.5's (`check-pins-case` must refuse a pin moved by 4 um) |
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, insertion delay, transitions, hold buffers, utilization, channels, shape, drop under MBIST, the lane budgets table against the lane's constraints, the mutant proofs and tests, the product proofs, the timing correlation and the generated documents (`make checks-cases` runs the bad case of each) |
| `make lane-budgets` | the lane budgets table (*Maribo-IQC lane budgets*) from the lane's constraints and the flat timing runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (see *Integration notes*, Hand-off views) |
| `make mutant-proofs` | proofs of the mutants that survive the top's draw, each on the smallest unit around it (`mutant-proofs-case` must refuse a mutant that the bench catches and an address fault) |
| `make mutant-tests` | directed tests of the surviving mutants that have an effect, each on its unit alone, which must pass on the RTL and fail on the mutant (`mutant-tests-case` runs the mutants alone) |
| `make timing-correlation` | the flow's 20 worst endpoints of each level, setup at slow in the flow's mode and in capture and hold at fast, beside sign-off's slack at the same endpoints in the same modes, within 50 ps or 5% of the path; endpoints that only the flow times are listed (`timing-correlation-case` must refuse slacks shifted by 1 ns) |
| `make docs-current` | the test description, its flat scan order and the lane budgets table generated again from the final layout, which must equal the committed files (`docs-current-case` must refuse a changed scan position) |
| `make check-slew` | each level's worst transition and load in every mode at both corners, against the specification's 2.0 ns (`check-slew-case` must refuse a 0.05 ns limit) |
| `make sim-cases` | bench runs on broken copies of the RTL, each of which must fail: the frame slip term tied low, a clear that wins over a slip, MBIST fail bits shown before done, and the A table word's clock gate left shut through an MBIST run |
| `make product-proofs` | proofs of both levels' synthesized netlists that cover the compare points which sign-off rests on random cycles (`product-proofs-case` must refuse one changed gate in a product) |

The build needs the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, OpenROAD's extractor and timer for the lane's
timing views and the hold check before the hold ECO, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
with its SRAM macros. Results go to `build/`, which is never committed.

### Releases

Each release is built from its commit, in a checkout of its own: `git checkout COMMIT`, then `make layout`
and `make signoff` as above. Tags are not part of a clone, so the table names the commits. The second
commit holds the release's recorded figures and its run record.

| release | core clock | build from | figures and run record | run |
|---|---|---|---|---|
| 1.0 | 115.2 MHz | 5ee55f0 | 7443b46 | [015](runs/015-release-1.0.rst) |
| 1.1 | 115.2 MHz | bd600df | ad57577 | [018](runs/018-release-1.1.rst) |
| 1.2 | 115.2 MHz | 2f4ea9d | ad57577 | [020](runs/020-release-1.2.rst) |
| 1.3 | 115.2 MHz | 1c7b233 | 2ea6f36 | [022](runs/022-release-1.3.rst) |
| 1.4 | 115.2 MHz | aa9df4b | 33fea9f | [023](runs/023-release-1.4.rst) |
| 1.5 | 115.2 MHz | 5086ce8 | 6502c5d | [024](runs/024-release-1.5.rst) |
| 2.0 | 122.88 MHz | d92db88 | f9677ba | [027](runs/027-release-2.0.rst) |

Release 1.5's build makes release 1.4's routed top from the same files first and applies the metal-only
change to it. Main carries release 1.5's frame slip status in its own sources and no longer holds the
metal-only ECO stage.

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
