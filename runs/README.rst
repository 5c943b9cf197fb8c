Runs
====

One row per run that decided something. Slack is at the slow corner (setup) and the fast corner (hold),
with 5% OCV and the specification's uncertainty; before the clock tree it uses ideal clocks and
placement wire estimates. Area is the level's die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001-lane-trial-synthesis.rst>`_
     - 2fd70e0
     - iqc_lane
     - synthesis
     - \+1.19 (no wires)
     - 0
     - \-
     - \-
     - \-
     - \-
   * - `002 <002-first-placement.rst>`_
     - f899ef0
     - iqc_lane
     - detailed placement
     - \+0.69
     - 0
     - \-0.21 (before hold repair)
     - not routed
     - not routed
     - 1,347,469 (769.92 x 1,750.14)
   * - `002 <002-first-placement.rst>`_
     - f899ef0
     - maribo_iqc
     - detailed placement
     - \+0.04
     - 0
     - \-0.26 (before hold repair)
     - not routed
     - not routed
     - 6,207,878 (3,140.16 x 1,976.94)

   * - `004 <004-engine-pipeline.rst>`_
     - f9b41c2
     - maribo_iqc
     - detailed placement
     - \+0.25
     - 0
     - not repaired
     - not routed
     - not routed
     - 6,207,878

   * - `007 <007-lane-first-signoff.rst>`_
     - 1a8b8dc
     - iqc_lane
     - GDS, full sign-off
     - \+1.044
     - 0
     - \+0.075
     - 0
     - 0
     - 1,347,468
   * - `009 <009-top-first-signoff.rst>`_
     - 8685ff9
     - maribo_iqc
     - GDS, full sign-off (route not closed)
     - \-0.521
     - \-1.939
     - not repaired
     - 2 shorts
     - 2 shorts
     - 6,207,878
   * - `010 <010-both-levels-signoff.rst>`_
     - 5b3c3b5
     - iqc_lane
     - GDS, SIGNOFF PASS
     - \+1.044
     - 0
     - \+0.075
     - 0
     - 0
     - 1,347,468
   * - `010 <010-both-levels-signoff.rst>`_
     - 5b3c3b5
     - maribo_iqc
     - GDS, SIGNOFF PASS
     - \+0.810
     - 0
     - \+0.047
     - 0
     - 0
     - 6,409,695
   * - `012 <012-outline-at-56.rst>`_
     - 4cd3fd9
     - iqc_lane
     - GDS, SIGNOFF PASS
     - \+1.019
     - 0
     - \+0.075
     - 0
     - 0
     - 1,175,368
   * - `012 <012-outline-at-56.rst>`_
     - a790b80
     - maribo_iqc, abutted lanes
     - GDS, sign-off fails DRC (n-well spacing at the lane boundaries)
     - \+0.399
     - 0
     - \+0.075
     - 0
     - 0 from the router, 660 in DRC
     - 5,481,232
   * - `012 <012-outline-at-56.rst>`_
     - 05dfd28
     - maribo_iqc, 3.36 um channels
     - GDS, SIGNOFF PASS
     - \+0.500
     - 0
     - \+0.052
     - 0
     - 0
     - 5,476,433
   * - `015 <015-release-1.0.rst>`_
     - 5ee55f0
     - both, clean checkout
     - GDS, release: SIGNOFF PASS at both levels, hand-off
     - \+0.500 (top), +1.019 (lane)
     - 0
     - \+0.052 (top), +0.075 (lane)
     - 0
     - 0
     - 5,476,433 (top)
   * - `016 <016-flow-against-signoff.rst>`_
     - 7d40368
     - both
     - flow trials: parasitics, transition limit, SRAM clocks, hold and capture ECOs
     - see record
     - 0
     - see record
     - 0
     - 0
     - see record
   * - `018 <018-release-1.1.rst>`_
     - bd600df
     - both, clean checkout
     - GDS, SIGNOFF PASS at both levels, normal and release bars, hand-off
     - \+0.103 (top), +0.990 (lane)
     - 0
     - \+0.061 (top), +0.080 (lane)
     - 0
     - 0
     - 5,476,433 (top)
   * - `019 <019-narrower-lane.rst>`_
     - 2f4ea9d
     - iqc_lane, three outlines
     - detailed route
     - \+1.22, +1.05, +1.22 (flow)
     - 0
     - \+0.09, +0.06, +0.05 (flow)
     - 0
     - 0
     - 1,174,561 to 1,175,321 (lane)
   * - `020 <020-release-1.2.rst>`_
     - 2f4ea9d
     - both, clean checkout
     - GDS, SIGNOFF PASS at both levels, normal and release bars, hand-off
     - \+0.103 (top), +0.942 (lane)
     - 0
     - \+0.056 (top), +0.074 (lane)
     - 0
     - 0
     - 5,482,817 (top)
   * - `021 <021-own-checks-closed.rst>`_
     - 373bcda to 1c7b233
     - both
     - GDS, sign-off slack and electrical checks, own checks; the port register trial
     - \+0.291 (top), +0.944 (lane); trial +0.236 (top)
     - 0
     - \+0.030 (top), +0.067 (lane); trial +0.050 (top)
     - 0
     - 0
     - 5,482,817 (top); trial over 56% utilization
   * - `022 <022-release-1.3.rst>`_
     - 1c7b233
     - both, clean checkout
     - GDS, SIGNOFF PASS at both levels, normal and release bars, hand-off
     - \+0.291 (top), +0.944 (lane)
     - 0
     - \+0.030 (top), +0.067 (lane)
     - 0
     - 0
     - 5,482,817 (top)
   * - `023 <023-release-1.4.rst>`_
     - aa9df4b
     - both, clean checkout
     - GDS with spare cells, SIGNOFF PASS at both levels, normal and release bars, hand-off
     - \+0.122 (top), +0.432 (lane)
     - 0
     - \+0.038 (top), +0.088 (lane)
     - 0
     - 0
     - 5,482,817 (top)
   * - `024 <024-release-1.5.rst>`_
     - 5086ce8
     - top ECO, clean checkout
     - metal-only ECO of 023's top, SIGNOFF PASS at both levels, normal and release bars, frozen against 023, hand-off
     - \+0.119 (top), +0.432 (lane)
     - 0
     - \+0.038 (top), +0.088 (lane)
     - 0
     - 0
     - 5,482,817 (top)
   * - `025 <025-trial-at-8.138.rst>`_
     - 50fe4bb
     - both levels at 8.138 ns, trial
     - routed, sign-off timing only; top pins moved and top spares 228 um apart, both mended
     - \+0.106 (top), +0.310 (lane)
     - 0
     - \+0.032 (top), +0.092 (lane)
     - 0
     - 0
     - 5,482,817 (top), 1,175,321 (lane)
   * - `026 <026-top-area-at-8.138.rst>`_
     - 0aedeb9 to 7977309
     - top at 8.138 ns, area attempts
     - routed; from 56.15% to 55.90% with 14 spare groups, the routed ECO by sizing alone and the test-mode reset bound kept
     - \+0.188 (top)
     - 0
     - \+0.033 (top)
     - 0
     - 0
     - 5,482,817 (top)
   * - `027 <027-release-2.0.rst>`_
     - d92db88
     - both levels at 8.138 ns, release 2.0
     - routed and signed off from clean checkouts, release bars, hand-off and netlist runs with routed delays
     - \+0.188 (top), +0.310 (lane)
     - 0
     - \+0.033 (top), +0.092 (lane)
     - 0
     - 0
     - 5,482,817 (top), 1,175,321 (lane)
   * - `028 <028-power-baseline.rst>`_
     - d92db88
     - both levels, release 2.0's netlists
     - power by window, class and unit, and the lane with routed delays; no layout made
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `029 <029-trial-gating.rst>`_
     - a186538
     - both levels with clock gates, trial
     - routed and signed off (layout 4 in full, layout 7 in part)
     - \+0.137 (top, layout 7), +0.205 (lane)
     - 0
     - \+0.033 (top), +0.037 (lane)
     - 0
     - 0
     - 5,482,817 (top), 1,175,321 (lane)
   * - `030 <030-release-2.1.rst>`_
     - 4c7d405
     - both levels at 8.138 ns, release 2.1
     - routed and signed off from clean checkouts, release bars, hand-off and netlist runs with routed delays
     - \+0.226 (top), +0.224 (lane)
     - 0
     - \+0.053 (top), +0.034 (lane)
     - 0
     - 0
     - 5,482,817 (top), 1,175,321 (lane)
   * - `031 <031-lane-corridor.rst>`_
     - 8b4ff09 to 66b4761, reverted in 078a13e
     - the lane's corridor at placement, three attempts
     - routed; sign-off's slack and electrical checks on attempts 1 and 2
     - \-0.475 (top, attempt 1), +0.182 (top, attempt 2), +0.158 (lane, attempt 2)
     - \-
     - \+0.047 (top), +0.046 (lane), attempt 2
     - 0
     - \-
     - 1,175,321 (lane); cells 202,017 to 203,382 against 202,241
   * - `032 <032-base-identity.rst>`_
     - d5fca85
     - both levels of the base product from the shared source, against release 2.1
     - routed; netlists, placed and final DEFs the same as release 2.1's byte for byte
     - as 030
     - as 030
     - as 030
     - as 030
     - as 030
     - 5,482,817 (top), 1,175,321 (lane)
   * - `033 <033-4k-lane-trial.rst>`_
     - b0f64a7
     - iqc_lane_4k at 8.68 ns, trial with the 1024x32 macros
     - routed to GDS with its views; full sign-off, every check passing but the record row
     - \+0.183 (read path into the A capture flops)
     - 0
     - \+0.031
     - 0
     - 0
     - 1,756,901 (890.40 x 1,973.16)
   * - `034 <034-4k-top-trial.rst>`_
     - 3b1a30c
     - maribo_iqc_4k at 8.68 ns with the 4K lane's first views, trial
     - routed to GDS; sign-off's slack, electrical and layout checks, DRC not completed
     - \+0.277 (A), +0.188 (B)
     - 0
     - \+0.037 (A), +0.039 (B)
     - 0
     - 0
     - 7,969,843 (A, over the goal), 7,961,279 (B, lane 889.92 um wide)
   * - `035 <035-4k-first-full-pass.rst>`_
     - e456c6b
     - both 4K levels at 8.68 ns, first full pass
     - routed and signed off in every mode, flat timing, own and netlist checks
     - \-0.245 (top), +0.183 (lane)
     - \-0.245 (top, one endpoint)
     - \+0.036 (top), +0.031 (lane)
     - 0
     - 0
     - 7,965,607 (top, over the goal), 1,756,901 (lane)
   * - `036 <036-4k-closure.rst>`_
     - 5c534fa
     - both 4K levels at 8.68 ns, closure
     - signed off with every own, hand-off and netlist check; attempt A failed the clock latency check
     - \+0.430 (top), +0.231 (lane)
     - 0
     - \+0.044 (top), +0.044 (lane)
     - 0
     - 0
     - 7,957,097 (top), 1,755,010 (lane)
   * - `037 <037-release-3.0.rst>`_
     - 5c534fa (base), 3df29ff (4K)
     - both products, release 3.0
     - routed and signed off from clean checkouts, normal and release bars, hand-off, netlist runs with routed delays, power, release 2.1's bench on the base
     - \+0.226 (top), +0.224 (lane); 4K +0.430 (top), +0.231 (lane)
     - 0
     - \+0.053 (top), +0.034 (lane); 4K +0.044 (top), +0.044 (lane)
     - 0
     - 0
     - 5,482,817 and 1,175,321; 4K 7,957,097 and 1,755,010
   * - `038 <038-release-3.1.rst>`_
     - aae8169
     - both products, release 3.1: the reset against table accesses
     - laid out again and signed off from clean checkouts, hand-off, netlist runs with routed delays, power; failed attempts included
     - \+0.112 (top), +0.272 (lane); 4K +0.413 (top), +0.216 (lane)
     - 0
     - \+0.031 (top), +0.033 (lane); 4K +0.041 (top), +0.028 (lane)
     - 0
     - 0
     - 5,482,817 and 1,175,321; 4K 7,957,097 and 1,755,010
   * - `039 <039-documents-and-4k-lane-power.rst>`_
     - d0fd781
     - both products, release 3.1, layouts of run 038
     - the register port's latency counted in the RTL bench; the 4K lane's power with routed delays, failed on the runs' spans
     - as run 038
     - as run 038
     - as run 038
     - as run 038
     - as run 038
     - as run 038

Bench, mutant and early sign-off runs are recorded in `003 <003-bench-and-mutants.rst>`_ and
`006 <006-bench-survivors-coverage.rst>`_, the netlist checks in `005 <005-netlist-checks.rst>`_ and
the checks across the levels in `008 <008-own-checks.rst>`_ and, on the signed-off layouts,
`011 <011-own-checks-routed.rst>`_. The MBIST run and scan capture with routed delays are in
`013 <013-netlist-delays.rst>`_, and the checks of the hand-off views in `014 <014-handoff-views.rst>`_. Release 1.0 is `015 <015-release-1.0.rst>`_, release 1.1 `018 <018-release-1.1.rst>`_ and release 1.2
`020 <020-release-1.2.rst>`_, release 1.3 `022 <022-release-1.3.rst>`_, release 1.4 with its spare cells
`023 <023-release-1.4.rst>`_ and release 1.5, the metal-only change, `024 <024-release-1.5.rst>`_; the proofs and checks added after 1.0 are in
`017 <017-proofs-and-checks.rst>`_, and the mending of the own checks that release 1.2 left failing in
`021 <021-own-checks-closed.rst>`_. The 122.88 MHz grade, release 2.0, starts from the trial in
`025 <025-trial-at-8.138.rst>`_, finds room at the top in `026 <026-top-area-at-8.138.rst>`_ and is
released in `027 <027-release-2.0.rst>`_. Release 2.1, the same grade with less power, starts from
release 2.0's power by window and unit with the lane's power under routed delays in
`028 <028-power-baseline.rst>`_, tries its gates and flow changes in `029 <029-trial-gating.rst>`_ and
is released in `030 <030-release-2.1.rst>`_; the lane's corridor at placement is traced and tried in
`031 <031-lane-corridor.rst>`_. Release 3.0 adds the 4K product from the same source, and the base is
held to release 2.1 byte for byte in `032 <032-base-identity.rst>`_. The 4K lane's first layouts, with
its read paths and macro clocks, are in `033 <033-4k-lane-trial.rst>`_, and the 4K top's band is judged
and the top first taken to GDS in `034 <034-4k-top-trial.rst>`_. The 4K's first full pass is
`035 <035-4k-first-full-pass.rst>`_ and its closure `036 <036-4k-closure.rst>`_; release 3.0, both products from clean checkouts, is
`037 <037-release-3.0.rst>`_. Release 3.1, the reset against table accesses in both products, is
`038 <038-release-3.1.rst>`_, and its register port latency by kind and the 4K lane's power with routed
delays are in `039 <039-documents-and-4k-lane-power.rst>`_.
