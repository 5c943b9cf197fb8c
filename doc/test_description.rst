Test description
================

This is what the chip's test controller needs to test Maribo-IQC: the memory self-test, started and
read through the register port, and the scan chains.

Memory self-test
----------------

One run tests every port of all 15 SRAMs with March C- through their BIST ports. Functional traffic is
dropped during the run and the tables' contents are lost, so the run belongs to power-up or test, and
software reloads the tables afterwards.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - detail
   * - start
     - write 0x00000001 to ``MBIST_CTRL`` (0x005)
     - ignored while a run is in progress; clears ``done`` and the fail bits
   * - wait
     - read ``MBIST_STATUS`` (0x006) until bit 16 (``done``) is 1
     - ``done`` comes at most 10,400 ``clk`` cycles after the start write was executed (about 90 us),
       and exactly 10,263 cycles after it when no calibration update is in flight; bit 17 (``busy``)
       is 1 meanwhile
   * - result
     - ``MBIST_STATUS`` bits 14:0
     - 0 for a good block; bit 3l + t is set for a failing lane l table t (A 0, B 1, spur 2), bit 12
       for the reference list, 13 and 14 for the capture words

``clk`` must run at its functional rate (at most 115.2 MHz) and both resets must be inactive. Register
accesses to ``MBIST_STATUS`` and the other registers complete normally during the run, and table
accesses wait until it ends.

Scan
----

The block has 16 mux-scan chains, listed with their lengths in *Scan chains*. Chains 0 to 14 shift on
``clk`` and chain 15 on ``reg_clk``, both at 25 MHz at most. The protocol is the usual one for mux-scan:

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - one pulse of each clock per bit, as many as the longest chain (506)
   * - capture
     - 1
     - 0
     - one pulse of each clock
   * - functional
     - 0
     - 0
     - free running

``rst_n`` must be high in shift and capture, since in ``test_mode`` it drives every reset directly. With
``test_mode`` high every SRAM read-data capture flop loads 0, so capture loads no unknown from the
memories. A chain's output shows its first bit after as many shift pulses as it has flops.
