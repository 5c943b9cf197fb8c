Run 003: bench and mutants on the first full RTL
================================================

The testbench's ten tests ran under sign-off (``signoff run signoff/maribo_iqc.toml --only
lock,design,bench``) and in the four-state simulator (``make sim``) at commit 2ce4a44. All pass.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - bench_bins_per_cycle
     - 4.0
     - at least 4.0
   * - bench_latency_cycles
     - 11
     - at most 12
   * - bench_mbist_cycles
     - 10,286
     - at most 12,000

The first mutant draw (``--only mutants``, 259 s on 8 cores) caught 27 of 30 mutants over all modules and
14 of 20 in control logic, which meets both bars, the second exactly. These survived and need better
tests:

- ``u_capture.line_valid`` without its reset, and ``u_mbist.state`` without its reset;
- a lane March controller's ``bist_ren`` stuck at 1, its ``word[0]`` stuck at 1, and the case match
  of its RISE state inverted;
- bit 4 of the engine's dither mask stuck, which changes a coefficient only rarely;
- ``lane_done_seen == 0`` inverted in the MBIST sequencer's busy logic;
- the matcher's ``pointer_now < count_now`` stuck at 1;
- bit 10 of ``CAL_COUNT``'s increment stuck at 0, which no test reads past 1,023 updates.

Six faults planted by hand in copies of the RTL (the rounding constant, the beat-0 image rule on a
wrapped index, an LFSR tap, the collision delay, the busy wait after ``reg_rst_n`` and an early
``BIST_EN``) were each caught by at least one test. The bench loads most tables through a preload of its
own macro models, keyed by one word written through the register port, so a full reload through the
port is exercised only for about 300 words.
