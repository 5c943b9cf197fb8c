# Maribo-IQC

Maribo-IQC is the image and flatness correction engine of a real-time spectrum analyzer ASIC. It
corrects the FFT's output four bins per cycle at 122.88 MHz with a fixed latency of 11 cycles, as
y = A·x + B·conj(x_image) followed by a spur subtraction or blanking, and keeps A and B current with a
background LMS calibration. Four identical hardened lane partitions (`iqc_lane`, three 512x32 two-port
SRAMs each) stand side by side above a band of top-level logic (`maribo_iqc`: distributor, output merge,
calibration engine with three 64x64 SRAMs, register port, MBIST and scan). The process is IHP SG13G2.

![Routed top level](doc/images/maribo_iqc.png)

*The routed top level of release 3.1, 2,978.40 by 1,840.86 um: four lanes of 742.08 um, 3.36 um apart,
above the 257.04 um band with its three 64x64 SRAMs (picture made by `make pictures`).*

## Status

### Maribo-IQC

**Status: release 3.1, which mends the reset against table accesses (below). Its new netlists were laid
out again at 8.138 ns and give SIGNOFF PASS at both levels, the lane with setup +0.272 ns and hold
+0.033 ns and the top with setup +0.112 ns and hold +0.031 ns, on release 1.5's dies and pins
([run 038](runs/038-release-3.1.rst)). `signoff/pending` lists the misses of the project's own checks:
the lane holds 202,950 um2 of cells, 56.1% against its 56% (709 um2 over), the spare groups reach
every cell within 221.6 um in the lane and 227.8 um at the top against the layout check's 215 um, the
lane's corridor carries 206 nets on 232 tracks at placement (89%, at most 80%), one mutant of the
top's draw, a lost reset of the engine's `tone_sampled`, has neither a test nor a finished proof, and
the hand-off timing session differs from sign-off in shift, where the lanes' views leave out their
test-mode reset bypass, and by 20.3 ps (20 ps allowed) on the top's worst path in the other modes.
Release 3.0's base, release 2.1 byte for byte, is still built from commit 17a3432
([run 037](runs/037-release-3.0.rst)).**

Release 3.1 drops into release 3.0's place in the chip: the same function, register map, `ID`
(0x4951020E), latency, MBIST run, die, pins and test protocol. The core now enters reset on the
second rising `clk` edge after `rst_n` falls, a lane table write that the register port has
acknowledged always lands, and as the reset asserts no SRAM enable moves between clock edges and the
other pins move only with their enables low (*Integration notes*, Release 3.1 against release 3.0;
design review E1 to E15 of release 3.1):

- RTL: the reset chain clears only its synchronizer's first stage at once (2679d45); the table
  arbiter's access register and the lane's table port registers have no reset (5d18718); the reset
  level gates the 64x64 macros' enables, the arbiter's new accesses and the register block's
  acknowledge and snoop (2aca877); the lanes' port A enable is a register without reset that loads 0
  in reset (56816eb).
- Tests: the resets run sweeps `rst_n` in 1 ns steps across a lane table write and a reference list
  write and by the cycle across a calibration update, reads every word back and checks the SRAM
  models' log of writes; the models flag any enable, address or data pin that moves away from the
  clock edge, and BIST pins that move outside a run. On release 3.0's RTL the lane write sweep loses
  18 of 181 writes and the models flag 5,292 pin moves in one run.
- Flow: the lane's corridor gets Metal4's global-route adjustment on Metal2 (f129654); a slew buffer
  for SRAM loads goes beside their pins (52a5208); the base top buffers its lanes' clock pins as the 4K
  top does (1cacdf2); flat timing times the reset's paths to the SRAM enables and through the clears.

Release 2.1 was release 2.0 with less power and more room at the top, and dropped into release 2.0's
place in the chip: the same function, register map, `ID` (0x4951020E), latency of 11 cycles, MBIST
run, die, outlines, pins and test protocol (*Integration notes*, Release 2.1 against release 2.0).
While beats streamed the block drew 145.2 mW, 94.3% of release 2.0's 154.0 mW, and 91.5 mW over the
whole workload run against 112.2 mW. The top stood at 54.3% with 16 spare groups again, and no layer
of either level reached past its die.

What release 2.1 changed, with the reports that called for it (release 2.0's breakdown by window,
class and unit is [run 028](runs/028-power-baseline.rst), the trial [run 029](runs/029-trial-gating.rst)):

- RTL, top: a clock gate for each bank that loads on one condition, in place of its hold muxes (the
  engine c96f80d, the register block 469fc90, the register port 20aa17c, the matcher fbc9406, the
  table arbiter's return words e951407), and gates on their own valid for banks that loaded on every
  cycle but matter only with a beat, a tone or an access (the arbiter's command and read pipeline
  81eb873, the distributor 2f1c235, the capture's tone line 8435619, the output register 1d11493).
  Run 028 put 27% of the top's power in the distributor and 23% in its tree, with the capture,
  arbiter, register block and engine drawing in every window; about 900 flops stood behind hold muxes.
- RTL, lane: one gate for the beat pipeline, open while a beat is anywhere between the pins and
  `res_data` (3908cae, after e5332b8's eight per-stage gates took the lane to 56.20%), one for the
  taps, and gates on the table words' capture flops, open on a read, in an MBIST run and in
  `test_mode` (b641899, design review U3). Run 028 put 40% of the lane's power in the datapath and
  its 7.1 mW of flop power between frames; a gate on the table port's pins cost 494 um2 of tree for
  0.20 mW and was taken out (ae8d4d6).
- Flow: the band's rows end a site inside the west and east edges, so no well reaches past the die
  (73a866d, design review K2); spare spots moved to the middle of their cells at both levels, 16 top
  groups (d3d6d62, 379a046); the routed ECO recovers power where slack exceeds the 0.1 ns aim
  (d916158); the lane's clock leaves on `sg13g2_buf_4` (9f7cc76); nets over 800 um buffered at the
  top (9ee74df); the routed extraction with the LEF's cut resistances, as sign-off's (c466974); the
  slew ECO on nets that sign-off's extraction reads over 1.8 ns or a pin's own limit (dac4300,
  81c07da).
- Checks: `make power-windows` (power by window, class and unit at both levels), `make
  lane-power-delays` (the lane with routed delays), the hand-off view check failing on any layer past
  the die, and `make mutant-tests` for the matcher's survivor.

From release 3.0 the base product is built from the source that it shares with Maribo-IQC 4K.
Release 3.0's base came out as release 2.1 byte for byte (`make base-identity` at 17a3432, design
review V4 of release 3.0); release 3.1 changes its netlists, and the figures below are release 3.1's.

### Maribo-IQC 4K

Maribo-IQC 4K corrects a 4,096-point FFT, four bins per cycle at 115.2 MHz with the same fixed latency
of 11 cycles. Each lane holds 1,024 bins in three 1024x32 SRAMs, and the top keeps its three 64x64
SRAMs. It is built from the same source with `make PRODUCT=4k` (*Maribo-IQC specification*, Products).

**Status: release 3.1, with the same reset mend as the base product. Both 4K levels give SIGNOFF PASS
at 8.68 ns, `iqc_lane_4k` with setup +0.216 ns and hold +0.028 ns and `maribo_iqc_4k` with setup
+0.413 ns and hold +0.041 ns, on release 3.0's dies of 3,567.84 x 2,230.20 um (7,957,097 um2, 1.600:1)
and 889.44 x 1,973.16 um ([run 038](runs/038-release-3.1.rst)). `signoff/pending` lists two misses of
the 4K's own checks: the hand-off timing check in shift mode, where a lane's test-mode reset bypass,
which the lane's timing views leave out, is now the worst path (+0.741 ns in flat timing against the
top's +1.867 ns in sign-off), and the lane's power with routed delays, whose two workload runs end
104.160 ns apart against the comparison's 0.1% ([run 039](runs/039-documents-and-4k-lane-power.rst)).**

The first full pass ([run 035](runs/035-4k-first-full-pass.rst)) missed the top's setup by 0.245 ns
on one endpoint and its die goal by 3,607 um2, with the lanes clocked 0.49 to 0.61 ns before the top.
The lane was narrowed by a site pair to 889.44 um, and the top's tree puts two buffers in front of
each lane's `clk` pin, so that in release 3.1 the lanes' registers stand within 0.055 ns of the top's
at slow. The top's own cells and macros fill 45.9% of its band and channels, by design: the band keeps
the base product's 257 um of routable height (design review V1 of release 3.0), and the lanes carry
the difference at 57.3%.

## Targets and results

### Maribo-IQC

| target | specification | measured, release 3.1 | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [038](runs/038-release-3.1.rst) |
| latency, fixed | at most 12 cycles; 11 in every grade | 11 on every beat | [038](runs/038-release-3.1.rst) |
| core clock, setup at the slow corner | 8.138 ns (122.88 MHz), 0.26 ns uncertainty, 5% OCV, extracted | lane +0.272 ns, top +0.112 ns (release 2.1: +0.224 and +0.226 ns); `period_ns` 8.138 at both levels | [038](runs/038-release-3.1.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.033 ns, top +0.031 ns (release 2.1: +0.034 and +0.053 ns) | [038](runs/038-release-3.1.rst) |
| flat timing across both levels | setup and hold met in every mode | met in every mode at both corners: setup +0.132 ns (func, capture, mbist), +1.314 ns (shift); hold +0.032 ns | [038](runs/038-release-3.1.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean, each lane's mean within 0.3 ns of the top's | met at both corners: the top's registers within 0.113 ns of their mean and a lane's within 0.164 ns at slow; the lanes' means 0.002 to 0.015 ns after the top's at slow, with one buffer in front of each lane's `clk` pin | [038](runs/038-release-3.1.rst) |
| signal transition | at most 2.0 ns | lane 1.69 ns, top 1.78 ns at slow, in every mode | [038](runs/038-release-3.1.rst) |
| hold buffers | under 10% of cell area | lane 0.99%, top 1.38% (release 2.1: 0.69% and 1.55%) | [038](runs/038-release-3.1.rst) |
| flow against sign-off | the flow's worst 20 endpoints within 50 ps or 5% | met at both levels, 0 endpoints beyond | [038](runs/038-release-3.1.rst) |
| die area | lane at most 1,176,000 um2, top at most 5,484,000 um2; release 1.5's die | lane 742.08 x 1,583.82 um = 1,175,321 um2, top 2,978.40 x 1,840.86 um = 5,482,817 um2, as in releases 1.5 to 3.0 | [038](runs/038-release-3.1.rst) |
| outline | top about 1.6:1 | 1.618:1 | [038](runs/038-release-3.1.rst) |
| die edges | no layer past the die | none at either level (0 of 34 drawn layers of the lane, 0 of 40 of the top) | [038](runs/038-release-3.1.rst) |
| top pins | where release 1.5 has them | all 379 pins with release 1.5's name, layer, shape, place and order (`make check-pins`); none moved | [038](runs/038-release-3.1.rst) |
| utilization | top at most 55.0% (release 2.1), lane 56%, spares counted | top 54.0% (264,246 um2 of cells); lane **missed, listed**: 56.1% (202,950 um2, 709 um2 over; release 2.1: 201,785, 456 under) | [038](runs/038-release-3.1.rst) |
| spare cells | 16 groups at the top, 15 in a lane, a group within about 200 um of every cell; the layout check holds 215 um | **missed, listed** at both levels: top 16 groups, every cell within 227.8 um (release 2.1: 202.0 um); lane 15 groups, 221.6 um (211.6 um) | [038](runs/038-release-3.1.rst) |
| channels between lanes | at most 25 um | 3.36 um | [038](runs/038-release-3.1.rst) |
| lane corridor | at most 80% of its tracks, judged by the router | **missed, listed**: 89% (206 nets on 232 tracks) at placement, the routed lane without overflow (release 2.1: 86%, 199 nets; a trial of run 031: 72%) | [038](runs/038-release-3.1.rst), [031](runs/031-lane-corridor.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros; the locked bench's idle-engine run exactly 10,263 | 10,263 on the locked bench, 10,278 in sign-off's figure; 10,307 on the final netlists, 10,297 at slow and 10,307 at fast with routed delays, each of the 15 fail bits set alone by its planted fault, and by a stuck cell in the last word read | [038](runs/038-release-3.1.rst) |
| MBIST status | fail bits read with done | the fail bits read 0 until done and are shown with it | [038](runs/038-release-3.1.rst) |
| the reset against table accesses | a reset at any instant leaves every table word as it was or as written, an acknowledged write lands, and no SRAM pin moves between clock edges | `rst_n` swept in 1 ns steps over 181 points across a lane table write (147 before the reset, 34 after, none lost) and a reference row write (148 and 33), and by the cycle across a calibration update (31 points, 21 old, 10 new, none mixed); no pin moved between edges in any bench run; flat timing's reset lines met (setup to the SRAM enables +2.607 ns, hold through the clears +2.230 ns at slow, +0.817 ns at fast) | [038](runs/038-release-3.1.rst) |
| scan chains | at most 600 flops | 16 chains of at most 507 flops (506 or 507, and 91 on `reg_clk`); shift and capture pass on the routed netlists, capture at speed also with routed delays at both corners, no unknown | [038](runs/038-release-3.1.rst) |
| IR drop, workload | 2% in a lane, 1% at the top, of the nominal 1.20 V | lane 0.060%, top 0.066% | [038](runs/038-release-3.1.rst) |
| IR drop, MBIST | 2% in a lane, 1% at the top, of the nominal 1.20 V | lane 0.083%, top 0.060% | [038](runs/038-release-3.1.rst) |
| DRC and LVS | clean | both levels clean, the kit's extra DRC rules included | [038](runs/038-release-3.1.rst) |
| hand-off views | LEF and GDS agree, no layer past the die, Liberty within 50 ps or 5% of flat timing | LEF: every pin within 5 nm, no layer past either die; Liberty: every arc within 18 ps at slow and 13 ps at fast; hand-off netlist proven equal to the RTL; the timing session from the hand-off files **missed, listed**: 20.3 ps from sign-off on the top's worst path (20 ps allowed), and 1.029 ns in shift, where the lanes' views leave out their test-mode reset bypass | [038](runs/038-release-3.1.rst) |
| power while beats stream | the block at most 95% of release 2.0's 153.975 mW over the frames, typical corner | 144.808 mW, 94.0%; each lane 32.261 mW, the top's own cells 15.764 mW (release 2.1: 145.193, 32.425 and 15.493 mW) | [038](runs/038-release-3.1.rst) |
| power, whole workload run | at most 101.0 mW (goal `power_mw`), against release 2.0's 112.2 mW | 91.142 mW, 81.2%; each lane 19.951 mW, the top's own cells 11.338 mW (release 2.1: 91.538, 20.103 and 11.127 mW) | [038](runs/038-release-3.1.rst) |
| power by window | frames and rest weighted by length give the whole run within 1% at each level | lane -0.65%, the top's own cells -0.25%, the block -0.55% | [038](runs/038-release-3.1.rst) |
| lane power with routed delays | a removal of registers only if it falls too | 25.349 mW with typical routed delays against 19.933 mW without (+5.416 mW, release 2.1: 25.289 against 20.037); no register removed | [038](runs/038-release-3.1.rst) |
| mutants | 26 of 30 and 14 of 20 caught | lane 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20; survivors 96 and 109 proven without effect, 0 (the engine's `tone_sampled` without reset) **open, listed** | [038](runs/038-release-3.1.rst) |
| coverage | 90% of lines and branches | lane 99.5% and 97.2%, top 99.6% and 99.1% | [038](runs/038-release-3.1.rst) |
| lane size | about 16,000 cells, `IMAGE_COEF_WIDTH` 10 to 14 | 11,364 synthesized cells at 14 | [001](runs/001-lane-trial-synthesis.rst), [038](runs/038-release-3.1.rst) |
| top size | about 15,000 cells | 9,893 synthesized cells | [038](runs/038-release-3.1.rst) |

Release 2.0's RTL changes for the 122.88 MHz grade stand in run 027; release 2.1's are listed above,
each commit named with the breakdown line or report that called for it.

### Maribo-IQC 4K

The figures are sign-off's and the own checks' on the layouts of release 3.1 (run 038).

| target | specification | measured, release 3.1 | run |
|---|---|---|---|
| throughput | 4 bins per cycle | 4.0 | [038](runs/038-release-3.1.rst) |
| latency, fixed | at most 12 cycles, 11 planned | 11 on every beat | [038](runs/038-release-3.1.rst) |
| core clock, setup at the slow corner | 8.68 ns (115.2 MHz), 0.26 ns uncertainty, 5% OCV, extracted | lane +0.216 ns, top +0.413 ns; `period_ns` 8.68 at both levels | [038](runs/038-release-3.1.rst) |
| 1024x32 read to capture flop | met at slow, with the lane's macros clocked about 0.25 ns early | met: the routed lane's worst read slack +0.216 to +0.289 ns on the six macro ports, the macros clocked 0.165 to 0.247 ns before the registers' mean (`make PRODUCT=4k read-paths`, the flow's extraction) | [038](runs/038-release-3.1.rst) |
| hold at the fast corner | 0.05 ns uncertainty | lane +0.028 ns, top +0.041 ns | [038](runs/038-release-3.1.rst) |
| flat timing across both levels | setup and hold met in every mode, the scan paths between lanes included | met in every mode at both corners: setup +0.216 ns (func, mbist), +0.243 ns (capture), +0.741 ns (shift); hold +0.042 ns; the reset's lines +3.561 ns to the SRAM enables and +1.678 ns (slow) and +0.635 ns (fast) through the clears | [038](runs/038-release-3.1.rst) |
| clock insertion delay | every register within 0.3 ns of its level's mean, each lane's mean within 0.3 ns of the top's, the lane's macros included | met at both corners: the top's registers within 0.186 ns of their mean and a lane's within 0.242 ns at slow; the lanes' means 0.011 to 0.055 ns before the top's at slow and within 0.019 ns at fast | [038](runs/038-release-3.1.rst) |
| signal transition | at most 2.0 ns | lane 1.70 ns, top 1.80 ns at slow, in every mode | [038](runs/038-release-3.1.rst) |
| hold buffers | under 10% of cell area | lane 0.93%, top 1.19% | [038](runs/038-release-3.1.rst) |
| die area | lane at most 1,760,000 um2, top at most 7,962,000 um2 | lane 889.44 x 1,973.16 um = 1,755,010 um2, top 3,567.84 x 2,230.20 um = 7,957,097 um2, as in release 3.0 | [038](runs/038-release-3.1.rst) |
| outline | top about 1.6:1 (plan: 3,570 x 2,230 um, lanes 890 x 1,973 um) | 1.600:1 | [038](runs/038-release-3.1.rst) |
| die edges | no layer past the die | none at either level (0 of 34 drawn layers of the lane, 0 of 40 of the top) | [038](runs/038-release-3.1.rst) |
| top pins | the base product's 379 pin names on its edges | all 379 on release 1.5's edges in its order (`make PRODUCT=4k check-pins`) | [038](runs/038-release-3.1.rst) |
| utilization | 56% over the whole block with spares counted, about 57% in a lane and about 46.5% for the top's own cells and macros, since the band keeps the base's 257 um (at 56% it would be 213 um, thinner than the 225 um band that did not route in run 009) | lane 57.3% (207,388 um2 of cells), the top's own 45.9% (272,655 um2 of cells and 151,467 um2 of macros) | [038](runs/038-release-3.1.rst) |
| spare cells | a group within about 200 um of every cell | lane 19 groups, every cell within 196.0 um; top 22 groups, 204.7 um (the layout check holds 215 um) | [038](runs/038-release-3.1.rst) |
| channels between lanes | at most 25 um | 3.36 um | [038](runs/038-release-3.1.rst) |
| lane corridor | at most 80% of its tracks | 223 nets on 846 tracks at placement (26%), with no listed miss | [038](runs/038-release-3.1.rst) |
| MBIST run | at most 12,000 cycles, every port of 15 macros (about 10,270 planned), with a stuck read bit, an address fault and a neighbour coupling fault on each port each setting that macro's fail bit alone | exactly 10,271 with the engine idle, 10,283 in sign-off's figure, 10,300 to the done read-back on the final netlists and 10,316 with routed delays at both corners, each of the 15 stuck cells setting its own fail bit alone, and so each of six faults of one port in lane 1's B table (a read bit, an address bit and a write coupling into the next word, on port A and on port B); every planted fault of the 4K bench caught by its own macro's fail bit | [038](runs/038-release-3.1.rst) |
| MBIST status | fail bits read with done | the fail bits read 0 until done and are shown with it | [038](runs/038-release-3.1.rst) |
| the reset against table accesses | as the base product's | `rst_n` swept in 1 ns steps over 181 points across a lane table write (133 before the reset, 48 after, none lost) and a reference row write (132 and 49), and by the cycle across a calibration update (31 points, 21 old, 10 new, none mixed); no pin moved between edges in any bench run; flat timing's reset lines met (setup to the SRAM enables +3.561 ns, hold through the clears +1.678 ns at slow, +0.635 ns at fast) | [038](runs/038-release-3.1.rst) |
| scan chains | at most 600 flops, 149 in a lane segment | 16 chains of at most 515 flops, 91 on `reg_clk`; shift and capture pass on the routed netlists, capture at speed also with routed delays at both corners, no unknown loaded | [038](runs/038-release-3.1.rst) |
| IR drop, workload and MBIST | 2% in a lane, 1% at the top, of the nominal 1.20 V | workload: lane 0.084%, top 0.092%; MBIST with all 15 macros: lane 0.160%, top 0.125% | [038](runs/038-release-3.1.rst) |
| DRC and LVS | clean | both levels clean, the kit's extra DRC rules included | [038](runs/038-release-3.1.rst) |
| hand-off views | as the base product's, under the 4K's names | LEF: every pin within 5 nm, no layer past either die; Liberty: every arc within 22 ps at slow and 16 ps at fast; hand-off netlist proven equal to the RTL; the timing session from the hand-off files within 0.002 ns of sign-off in every mode but shift, **missed, listed**: 1.126 ns there, where the lanes' views leave out their test-mode reset bypass | [038](runs/038-release-3.1.rst) |
| power by window | recorded by the base product's method, no target | while beats stream 153.36 mW for the block (each lane 34.56 mW, the top's own cells and macros 15.10 mW), between frames 15.60 mW (2.62 and 5.11 mW), whole run 118.54 mW (26.49 and 12.57 mW); frames and rest weighted by length within 0.33% of the whole run at each level (`make PRODUCT=4k power-windows`) | [036](runs/036-4k-closure.rst) |
| lane power with routed delays | recorded, no target | 32.742 mW with the typical corner's routed delays against 26.462 mW without (+6.279 mW), from the power reports; **missed, listed**: the runs' spans 104.160 ns apart (11,024 and 11,012 cycles) against the check's 0.1%, as the bench's register transfers cross from `reg_clk` | [039](runs/039-documents-and-4k-lane-power.rst) |
| mutants | at least the base's bars on the 4K's draw | lane 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20, no survivor | [038](runs/038-release-3.1.rst) |
| coverage | 90% of lines and branches | lane 99.5% and 97.5%, top 99.5% and 98.6% | [038](runs/038-release-3.1.rst) |
| `ID` | 0x4934030E | 0x4934030E | [038](runs/038-release-3.1.rst) |
| size | planned at 23,000 cells a lane and 20,000 at the top, about twice release 2.1's synthesized counts | 11,512 synthesized cells a lane and 9,922 at the top, at `IMAGE_COEF_WIDTH` 14 | [038](runs/038-release-3.1.rst) |

## Known weaknesses

The details are in the run records. Weaknesses that held only for older releases are listed with the
releases under Releases.

### Maribo-IQC

- The reset enters the core on the second rising `clk` edge after `rst_n` falls, and the flops that it
  clears change only after the reset trees, which are built for the release and take most of a cycle
  at the top. The reset level itself holds the 64x64 enables low and stops new table accesses,
  acknowledges and snoops on timed paths, and flat timing judges those and the hold of the entry
  edge's access; the paths through the clears to other endpoints, clock gate enables among them, are
  only reported (3.73 ns late at worst, at slow in the base). Every register without reset that
  reaches an SRAM pin, an acknowledge or a snooped entry is gated by the reset level or loads nothing
  but data that no enable uses, which the specification argues and no tool checks (design review E5
  of release 3.1, run 038).
- A `TBL_DATA` transfer still waiting when the core enters reset runs after it in the reset's window,
  lane 0's A word 0, as *Maribo-IQC specification*, Resets, states (design review E3 of release 3.1).
- A lane-table access to index 0 waits for as long as every beat is a frame start, beyond the 8 cycles
  that bound the wait otherwise; a 64x64 table access waits while the matcher, the capture or the
  engine uses its macro, and the documents give that wait no bound (by reasoning, up to 64 back-to-back
  captures of one frame; not measured).
- Release 3.1's base lane misses three of its own targets, listed in `signoff/pending`: 56.1% of
  utilization (709 um2 over), spares within 221.6 um (215), and its corridor at 89% (80%); the top's
  spares reach 227.8 um. The lane stood at 56.0% with 456 um2 to spare before the reset mend, and the
  layouts of the changed netlists moved these figures either way: three attempts that spent setup
  slack on area met 56.0% but left repair buffers up to 266.9 um from a spare group (run 038). Flat
  synthesis merges the A table word with the spur word in the table read-back, so both the A words
  and `tbl_rdata` cross the corridor; keeping the north band's read-back word as a net brings it to
  167 nets (72%), but none of the lanes so built met the 56% utilization, the spare reach and the
  top's scan paths together (run 031).
- One survivor of the top's mutant draw, the engine's `tone_sampled` without reset, has no test and no
  finished proof: a reset that meets it high gives one stray `tone_captured`, which loads the error
  registers before the next tone loads them again, and the proof on the engine alone ended undecided
  (run 038).
- The lane's constraints give `scan_in` the general input budget of 3.8 ns, although the lane before
  launches it from its lockup latch half a period late. A chain that starts far from its pin can thus
  pass the lane's own timing and miss at the top: run 031's first attempt missed by 0.475 ns between
  `u_lane1` and `u_lane2`. Release 2.1's layouts pass (the top's setup +0.226 ns, flat timing in every
  mode); a budget of the period less the `scan_out` budget and 0.3 ns, tried in run 031, closes it.
  The base keeps 3.8 ns, since a new budget gives its lane a new layout, which missed the lane's area
  in run 031. The 4K's lane takes the new budget (design review L1 of release 3.0).
- The lane has no room for one gate for each stage of its pipeline (56.20% with eight in release
  2.1): one gate serves the whole beat pipeline. While beats stream it is open, so the lane's datapath
  draws what it did in release 2.0 (12.93 mW of the lane's 32.43 mW over the frames in release 2.1),
  and the frames' saving stays close to its 95% target (runs 029, 030 and 038).
- Most of release 2.1's saving comes in cycles without beats (about 78% of the whole run's), which the
  analyzer's FFT does not leave; the chip's power while beats stream is the frames' figure.
- Sign-off's power takes each window's activity from a run without delays. With the routed delays of
  the typical corner a lane draws about 5.25 mW more for glitches (20.8%), in release 2.0 as much
  (runs 028 and 030). Its power is not additive over windows in general: release 2.0 missed the 1%
  check by 1.45% at the lane and 1.62% for the block, in the flops' internal power, which sign-off
  takes from each window's mean signal states; release 2.1 passes it.
- The 64x64 macros' input hold at the fast corner takes 1,392 um2 of delay cells on their `A_DIN`
  pins (90 cells), and the gated register block that writes them launches earlier than release 2.0's
  (design review U4, run 030).
- The top's mutant survivors of sign-off's draw: 96 and 109 are changes that the macros or the march
  never see, proven without effect on their smallest units (`make mutant-proofs`), and 0 is listed
  above. Earlier draws left 27, 94, 107 and 108, proven the same way, and 105, on the tone matcher's
  early entry gate, which only `make mutant-tests` catches (runs 029, 030 and 038).
- The placement's estimates still read the platform's RC settings, with a tenth of the LEF's cut
  resistance; only the routed stages extract as sign-off does (run 030). Nets over 800 um are buffered
  once placed at the top, and the slew ECO catches what the routed repairs leave (run 029).
- The top's timing views are written again from each release's layout, and the chip must time with
  release 3.1's (*Integration notes*, Release 3.1 against release 3.0).
- The netlist MBIST runs with a stuck cell in the last word read (lane 3's spur table at 511 and the
  top's second capture table at 63) set that table's fail bit, but a stuck cell is also caught by the
  earlier reads of that word, so these runs do not isolate the compare of the very last read. A model
  that corrupts only the final read of that word set the fail bit alone on the synthesized netlists in
  a trial; it is not part of the benches.
- At-speed scan capture asks the tester to drop `scan_en` within 1 ns of the last shift edge, which is
  the budget at which the layout times it at the core clock, counted from the top's registers' mean
  clock arrival as the port budgets are. From release 3.0 the scan bench with routed delays drops it
  so (about 1.8 ns after the clock pin at slow in the base), where it had counted from the clock pin.
- The sign-off RTL check rests 216 lane and 72 top compare points on random cycles. `make product-proofs`
  proves the lane's netlist register by register, the top's from reset and its engine alone register by
  register, but not the top's points register by register in its own netlist (run 017).
- The capture-mode ECO repairs the test bypass of the resets on the routed design; the layout's own mode
  never times it (run 016). The bypass to the output register runs through about 50 repeaters along the
  band and is repaired inside its 8.68 ns bound (run 023).
- DRC runs without the density rules, LVS treats the SRAMs as black boxes, and drop is static with
  ideal supplies at each level's pins.
- A capture pulse given to `clk` and `reg_clk` at once can load the register port's request into 45
  command flops (run 013); the test description and integration notes ask for separate pulses.
- The top's input and output registers stand where the placer puts them along the band, not against
  their pins: held there, the beat wires need about 5,000 um2 of repeaters (runs 016 and 021). Each
  input pin meets a buffer beside it instead, so that the block's views stay true.
- The flow's worst setup endpoints in its own mode are the scan flops' enable pins, which it times
  with `scan_en` free at the core clock and which sign-off never times; the correlation lists them
  and compares the rest (run 021).
- Spare spacing is measured to each group's centre, and a group's cells spread over free sites near
  its point (run 023).
- `signoff run --release` leaves out the kit's extra DRC rules for a design of over 10,000 cells, so
  they are run by the normal bars of `make signoff` alone (runs 027 and 030).
- The late-read case of the netlist runs with routed delays is refused at 8.138 ns and passes at 8.68 ns
  with a read at 8.2 ns; a read at 8.0 ns, the first choice, was caught at slow only (run 027).

### Maribo-IQC 4K

- The lane's timing views are written in the layout's own mode, with `test_mode` held at 0, so they
  have no arc through the lane's test-mode reset bypass. In shift and capture, sign-off at the top
  therefore times `rst_n` into a lane only to the lane's pin, and only flat timing follows it to the
  lane's reset pins. In run 035 that path was the worst of shift mode (+0.936 ns flat against
  sign-off's +1.369 ns), and the hand-off timing check failed on it. In release 3.1 it is the worst
  again, +0.741 ns flat against sign-off's +1.867 ns, and the check fails in shift at slow, listed in
  `signoff/pending` (run 038). The base product's views have the same gap.
- The two-port March misses an idempotent coupling by which one port's write forces the word that the
  other port reads in the same cycle, in the pass in which that port writes, for words 512 apart (the
  first pass, port B writing) and 256 apart (the second, port A writing). Neighbouring words are never
  taken in consecutive cycles, and the bench's planted neighbour couplings are caught; the unit test of
  `iqc_march_dual` plants the escaping pairs as listed escapes (*Maribo-IQC specification*, Two-port
  March in the 4K).
- The lanes' clocks are balanced against the top's by buffers in front of each lane's `clk` pin, whose
  number the flow takes from the placement estimate at the tree stage and from the lane's inside
  latency, a setting measured on the routed lane; the routed lanes stood 0.13 to 0.19 ns earlier
  against the top than that estimate said (run 036). Each new layout is judged by the clock latency
  check of `make checks`, which failed on the first attempt with four buffers a lane (three lanes 0.300
  to 0.344 ns after the top's mean). From release 3.1 the base top does the same, with its lane's
  1.15 ns (run 038).
- The lane's B and spur macros are clocked 0.165 to 0.167 ns before its registers' mean once routed,
  less than the 0.25 ns planned (the A macro 0.247 ns): each leaf moves up at most two stages of the
  lane's tree, and the read paths meet with +0.216 ns or more (run 038).
- At-speed scan capture drops `scan_en` 1 ns after the top's registers' mean clock arrival, which lies
  about 2.2 ns after the clock pin at slow. Counted from the clock pin, as the bench once did, it
  reached four of the top's flops before their last shift edge at slow (run 035), and that timing
  stays as a case that the runs with routed delays refuse.
- The top's spares reach every cell within 204.7 um, over the specification's "about 200 um" and under
  the layout check's 215 um (run 038).
- The top's own utilization is 45.9%, low by design: the band keeps the base's 257 um (design review V1
  of release 3.0).
- The 4K has one grade, 115.2 MHz: at 8.138 ns the 1024x32 read leaves no time for the capture flop.
- Sign-off's power takes activity from a run without delays; with the typical corner's routed delays
  the 4K lane draws 6.279 mW more (32.742 against 26.462 mW). `make PRODUCT=4k lane-power-delays`
  fails: the run with delays took 12 cycles more than the run without (104.160 ns, against the 0.1%
  that the comparison allows, 95.6 ns), since each of the bench's 117 register transfers crosses from
  `reg_clk` and lasts a period more or less as the delays move the clocks' phase; the beats and tone
  updates are equal. The item is listed in `signoff/pending`, and the check's two cases that need its
  result could not run (run 039).
- As in the base product: the reset's paths from the clears into registers without reset are only
  reported, DRC runs without the density rules, LVS treats the SRAMs as black boxes,
  drop is static with ideal supplies at each level's pins, `signoff run --release` leaves out the
  kit's extra DRC rules for a design of over 10,000 cells, and the sign-off RTL check rests compare
  points on random cycles beside `make product-proofs`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, checks that the committed test vectors are what the model
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks, builds the lane through
placement with its floorplan check and the equivalence of its netlist with the RTL, and runs the early
sign-off checks of both levels.

Every target builds the base product unless `PRODUCT=4k` is given. `make PRODUCT=4k lane`, `make
PRODUCT=4k sim`, `make PRODUCT=4k signoff` and so on build and test Maribo-IQC 4K with its own
constraints, sign-off configurations and vectors (`tests/cases/4k/`), into its own build folders
(`build/flow/iqc_lane_4k`, `build/flow/maribo_iqc_4k`). Other targets:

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
| `make netlist`, `make checks` | own checks: reset, MBIST and scan on the netlists; flat timing, with the reset's paths from its registers to the SRAM enables and through the clears to every SRAM pin, insertion delay, transitions, hold buffers, utilization, channels, shape, drop under MBIST, the lane budgets table against the lane's constraints, the mutant proofs and tests, the product proofs, the timing correlation and the generated documents (`make checks-cases` runs the bad case of each) |
| `make lane-budgets` | the lane budgets table (*Maribo-IQC lane budgets*) from the lane's constraints and the flat timing runs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan order for integration, into `build/handoff` (see *Integration notes*, Hand-off views) |
| `make mutant-proofs` | proofs of the mutants that survive the top's draw, each on the smallest unit around it (`mutant-proofs-case` must refuse a mutant that the bench catches and an address fault) |
| `make mutant-tests` | directed tests of the surviving mutants that have an effect, each on its unit alone, which must pass on the RTL and fail on the mutant (`mutant-tests-case` runs the mutants alone) |
| `make timing-correlation` | the flow's 20 worst endpoints of each level, setup at slow in the flow's mode and in capture and hold at fast, beside sign-off's slack at the same endpoints in the same modes, within 50 ps or 5% of the path; endpoints that only the flow times are listed (`timing-correlation-case` must refuse slacks shifted by 1 ns) |
| `make docs-current` | the test description, its flat scan order and the lane budgets table generated again from the final layout, which must equal the committed files (`docs-current-case` must refuse a changed scan position) |
| `make check-slew` | each level's worst transition and load in every mode at both corners, against the specification's 2.0 ns (`check-slew-case` must refuse a 0.05 ns limit) |
| `make sim-cases` | bench runs on broken copies of the RTL, each of which must fail: the frame slip term tied low, a clear that wins over a slip, MBIST fail bits shown before done, the A table word's clock gate left shut through an MBIST run, every reset chain cleared at once by `rst_n` (the SRAM models' pin check), and the arbiter's access register cleared as the core enters reset (the resets run's lane write sweep) |
| `make product-proofs` | proofs of both levels' synthesized netlists that cover the compare points which sign-off rests on random cycles (`product-proofs-case` must refuse one changed gate in a product) |
| `make power-windows` | the workload run's frames and the rest read at each level's pins, sign-off's power of each window at the lane and then at the top with the lanes at the same window's figure, by class and by unit, and the check that the windows weighted by length give the whole run within 1% (`power-windows-case` must refuse the block's frames with the lanes at their whole-run figure) |
| `make lane-power-delays` | the lane's power from the workload run on the routed netlists with the typical corner's delays and without, and the difference, the glitches that sign-off leaves out (`lane-power-delays-case` and `lane-power-delays-sdf-case` must refuse an activity with RTL names only and an SDF that applies no delay, and `lane-power-delays-span-case` runs whose workloads differ and a run 1% longer; the two runs must carry the same beats and tone updates and may end up to 0.1% apart, since the register port's crossings can land a `reg_clk` edge later with delays) |
| `make pictures` | the routed pictures of both levels in `doc/images` |
| `make bench-2.1`, `make bench-2.1-netlist` | release 2.1's bench as it stood at 4c7d405, with its models and vectors, on the base's RTL and on its final netlists of both levels (`bench-2.1-case` must fail on RTL whose MBIST fail bits show before done, `bench-2.1-netlist-case` on a lane netlist with one gate changed). All 12 runs pass at release 3.0's commit 17a3432; from release 3.1 its resets run fails on the two beats that leave between `rst_n`'s fall and the core's entry into reset, which its model drops at the fall |
| `make base-identity` | the base product's synthesized netlists and DEFs from this checkout against those of commit 4c7d405, byte for byte. It passes at release 3.0's commit 17a3432; release 3.1 changes the netlists, so CI no longer runs it |

The build needs the sign-off command `signoff`, the team's synthesis, layout, simulation and
equivalence tools (their versions and the step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD and KLayout for pictures and the GDS merge, OpenROAD's extractor and timer for the lane's
timing views and the hold check before the hold ECO, Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`
with its SRAM macros. Results go to `build/`, which is never committed.

### Releases

Each release is built from its commit, in a checkout of its own: `git checkout COMMIT`, then `make layout`
and `make signoff` as above. Tags are not part of a clone, so the table names the commits. The second
commit holds the release's recorded figures and its run record.

| release | product | core clock | build from | figures and run record | run |
|---|---|---|---|---|---|
| 1.0 | Maribo-IQC | 115.2 MHz | 5ee55f0 | 7443b46 | [015](runs/015-release-1.0.rst) |
| 1.1 | Maribo-IQC | 115.2 MHz | bd600df | ad57577 | [018](runs/018-release-1.1.rst) |
| 1.2 | Maribo-IQC | 115.2 MHz | 2f4ea9d | ad57577 | [020](runs/020-release-1.2.rst) |
| 1.3 | Maribo-IQC | 115.2 MHz | 1c7b233 | 2ea6f36 | [022](runs/022-release-1.3.rst) |
| 1.4 | Maribo-IQC | 115.2 MHz | aa9df4b | 33fea9f | [023](runs/023-release-1.4.rst) |
| 1.5 | Maribo-IQC | 115.2 MHz | 5086ce8 | 6502c5d | [024](runs/024-release-1.5.rst) |
| 2.0 | Maribo-IQC | 122.88 MHz | d92db88 | f9677ba | [027](runs/027-release-2.0.rst) |
| 2.1 | Maribo-IQC | 122.88 MHz, clock gates | 4c7d405 | 1e563b8 | [030](runs/030-release-2.1.rst) |
| 3.0 | Maribo-IQC | 122.88 MHz, release 2.1's netlists and layouts from the shared source | 5c534fa | 1e563b8 | [032](runs/032-base-identity.rst), [037](runs/037-release-3.0.rst) |
| 3.0 | Maribo-IQC 4K | 115.2 MHz, 4,096 points | 3df29ff | e408b05 | [036](runs/036-4k-closure.rst), [037](runs/037-release-3.0.rst) |
| 3.1 | Maribo-IQC | 122.88 MHz, the reset against table accesses | aae8169 | aae8169 | [038](runs/038-release-3.1.rst) |
| 3.1 | Maribo-IQC 4K | 115.2 MHz, the reset against table accesses | aae8169 | aae8169 | [038](runs/038-release-3.1.rst) |

Release 3.0 builds both products from one source. Its base product is release 2.1 byte for byte, so
its figures are release 2.1's, recorded in 1e563b8. The 4K's figures were recorded in e408b05, and
later commits to the release record change only cases, checks and documents, which no layout or
sign-off stage reads (run 037). Release 3.1's figures of both products are recorded in aae8169, the
commit that its clean-checkout runs built; the commits after it change only documents and the list
of open items (run 038). No ECO script or patch belongs to release 3.1: its netlists were laid out
again.

Earlier releases:

- Release 1.1: a lane sign-off run during its work stopped with no verdict. Its remains were
  overwritten, and a kill or time limit from outside is the likely cause (run 017).
- Release 1.5: the MBIST fail bits are loaded some cycles before `done` is set, so a status read in
  between shows fail bits with `done` low. A test program for release 1.5 must read them only with
  `done` (design review T4). Releases 2.0 and 2.1 show them with `done`.
- Release 1.5: its build makes release 1.4's routed top from the same files first and applies the
  metal-only change to it. Main carries release 1.5's frame slip status in its own sources and no
  longer holds the metal-only ECO stage.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface description, integration notes, test description, lane budgets, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench and its macro models, reference model, vectors made by the model (the 4K's in `tests/cases/4k/`) |
| `constraints/` | SDC of each level, every mode |
| `flow/`, `scripts/` | layout stages and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
