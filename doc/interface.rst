Maribo-IQC interface
====================

This is what is seen at the block's ports and registers, in enough detail to verify the block from.
The formats and the arithmetic are in *Maribo-IQC specification*, sections Correction and Calibration.
Maribo-IQC 4K (``maribo_iqc_4k``) has the same ports, protocol and register map, and its differences
are given beside the base product's below.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 122.88 MHz (release 1.5 and the 4K: 115.2 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - west
     - a beat is on ``in_data``
   * - ``in_frame_start``
     - in
     - 1
     - clk
     - west
     - with ``in_valid``: this beat is beat 0 of a frame
   * - ``in_data``
     - in
     - 128
     - clk
     - west
     - four bins, slots 0 to 3 from the low bits
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - a corrected beat is on ``out_data``
   * - ``out_frame_start``
     - out
     - 1
     - clk
     - east
     - the beat is beat 0 of a frame
   * - ``out_data``
     - out
     - 128
     - clk
     - east
     - four corrected bins, zero while ``out_valid`` is low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - south
     - request, held with its fields until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - south
     - read data, valid while ``reg_ack`` is high after a read, zero otherwise
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - high in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk (bits 14:0), reg_clk (bit 15)
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk (bits 14:0), reg_clk (bit 15)
     - south
     - chain outputs; outside shift they follow the last flop of their chain and carry no function

The beat ports and the register port are sampled and driven by flops, and each input pin meets one
buffer beside it (see *Integration notes*, Pins). The widths of
``scan_in`` and ``scan_out`` are ``LANE_SCAN_CHAINS + TOP_SCAN_CHAINS`` from package ``iqc_pkg``.

Beat timing
-----------

A beat presented with ``in_valid`` high in cycle c appears on the output in cycle c + 11 in both
products, with ``out_frame_start`` set if ``in_frame_start`` was. There is no back-pressure and no stall:
every forwarded beat leaves exactly 11 cycles after it came, and gaps in ``in_valid`` pass through
unchanged. A beat is forwarded unless one of these holds, in which case it produces no output at all:

- the core is in reset in any cycle from the one in which the beat came in to the one in which it would
  come out. The core enters reset on the second rising ``clk`` edge after ``rst_n`` falls (the third, if
  the fall comes within a flop's setup time of the first) and leaves it on the third after ``rst_n``
  rises;
- no frame start has been seen since the last reset or the last MBIST run;
- an MBIST run is in progress, from the cycle after its start write is executed.

Register port protocol
----------------------

A transfer is four-phase. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
``reg_wdata``, and holds them until ``reg_ack`` is high. The block raises ``reg_ack`` when the access has
completed in the core, with ``reg_rdata`` valid for a read. The host then drops ``reg_req``, and the
block drops ``reg_ack``. The host may raise the next request in any cycle after ``reg_ack`` has fallen.
A request takes about 6 ``reg_clk`` cycles for a register. Counted in the core from the start of an
access to its completion, a register or a 64x64 low-half write takes 1 ``clk`` cycle, a lane-table write
or a 64x64 high-half write 2, a 64x64 read 4 and a lane-table read 8, so a lane-table read takes 7 cycles
more than a register. A lane-table access may wait up to 8 cycles more for the engine and the collision
rule (a read up to 15 more than a register), except that an access to index 0 waits for as long as every
beat is a frame start; a 64x64 access waits while the matcher, the capture or the engine uses its macro;
during an MBIST run a table access waits until the run has ended.

Register map
------------

Addresses are word addresses. Unlisted addresses read as 0 and ignore writes; they are acknowledged
like any other. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 31:16 product code 0x4951, 15:8 version 0x02, 7:0 ``IMAGE_COEF_WIDTH``, in the 4K product code
       0x4934 and version 0x03
     - 0x4951020E, 0x4934030E in the 4K
     - identification; release 1.4 has version 0x01 and reads 0x4951010E, and releases 2.0 and 2.1
       read as release 1.5 does. The product code tells software the table depth
   * - 0x001
     - CTRL
     - RW
     - 0 bypass, 1 cal_enable, 7:4 mu_shift
     - 0x00000041
     - bypass passes x unchanged; cal_enable arms the matcher at each beat 0; mu = 2^-mu_shift
   * - 0x002
     - STATUS
     - RO, bits 2 and 4 W1C
     - 0 locked, 1 cal_active, 2 overflow, 3 mbist_busy, 4 frame_error
     - 0
     - locked: a frame start was seen since the last reset or MBIST start (reads 0 during a run);
       cal_active: the current frame is matched;
       overflow: a capture record was dropped (write 1 to clear; a drop in the same cycle as the
       clearing write leaves it set); frame_error: a frame slipped against the beat index, as
       *Maribo-IQC specification*, Frame errors, defines it (write 1 to clear; release 1.4 reads 0)
   * - 0x003
     - TONE_COUNT
     - RW
     - 6:0
     - 0
     - number of reference entries; bits 31:7 of a write are ignored, and a written value from 65 to
       127 is stored as 64
   * - 0x004
     - CAL_COUNT
     - RO
     - 15:0
     - 0
     - completed updates, wrapping
   * - 0x005
     - MBIST_CTRL
     - WO
     - 0 start
     - 0
     - writing 1 starts a run; ignored while a run is in progress; reads 0
   * - 0x006
     - MBIST_STATUS
     - RO
     - 14:0 fail, 16 done, 17 busy
     - 0
     - fail bit 3l + t for lane l and table t (A 0, B 1, spur 2); 12 reference list, 13 capture word 0,
       14 capture word 1; a start clears done, and the fail bits read 0 from the start until done
       is set, so a result is valid only in a read that shows done
   * - 0x008
     - TBL_SELECT
     - RW
     - 3:0
     - 0
     - table of the window, see below
   * - 0x009
     - TBL_INDEX
     - RW
     - 8:0, 9:0 in the 4K
     - 0
     - word index of the window
   * - 0x00A
     - TBL_DATA
     - RW
     - 31:0
     - \-
     - reads or writes the word at (TBL_SELECT, TBL_INDEX), then advances TBL_INDEX by one

Table window
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - TBL_SELECT
     - table
     - words
     - words in the 4K
   * - 4l + 0
     - lane l, A
     - 512
     - 1,024
   * - 4l + 1
     - lane l, B
     - 512
     - 1,024
   * - 4l + 2
     - lane l, spur
     - 512
     - 1,024
   * - 3
     - reference list
     - 128 (64 rows of two halves)
     - 128
   * - 7
     - capture word 0
     - 128
     - 128
   * - 11
     - capture word 1
     - 128
     - 128
   * - 15
     - none: reads 0, writes ignored
     - 512
     - 1,024

After each ``TBL_DATA`` access the index advances by one and wraps at the table's size. While
``TBL_SELECT`` names a 128-word table, ``TBL_INDEX`` holds its index modulo 128: bits 8:7 (9:7 in the 4K)
are cleared when either register is written and after every access, and read as 0. For the 64x64 tables,
index bit 0 selects the half of row index[6:1] (0 the low half). A write of a low half is held in a
register and written to the row together with the next high-half write, to whichever row that names; a
read of either half reads the row.

Lane ports
----------

All lane ports sit on the lane's south edge. Every port except ``clk``, ``rst_n`` and scan is registered
inside the lane next to its pin. Cycle counts below are at the lane's own pins. ``iqc_lane_4k`` has the
same ports and cycle counts, with 10-bit indices.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and asynchronous reset, the reset from a top register (the pin in ``test_mode``)
   * - ``bin_valid``, ``bin_frame_start``
     - in
     - 1
     - beat markers
   * - ``bin_index``
     - in
     - 9, 10 in ``iqc_lane_4k``
     - table index j
   * - ``bin_data``, ``bin_image``
     - in
     - 32
     - bin x and its image v
   * - ``bin_tap``
     - in
     - 1
     - the bin is a tone bin or its mirror: forward it on ``tap_``
   * - ``res_valid``, ``res_frame_start``
     - out
     - 1
     - markers of the bin presented 8 cycles earlier
   * - ``res_data``
     - out
     - 32
     - corrected bin z (x in bypass); zero while ``res_valid`` is low
   * - ``tap_valid``
     - out
     - 1
     - the taps of a marked bin presented 7 cycles earlier
   * - ``tap_bin``, ``tap_result``
     - out
     - 32
     - x and y before the spur stage; zero while ``tap_valid`` is low
   * - ``tbl_valid``, ``tbl_write``
     - in
     - 1
     - table access and its direction
   * - ``tbl_select``
     - in
     - 2
     - 0 A, 1 B, 2 spur (3 is not used)
   * - ``tbl_index``
     - in
     - 9, 10 in ``iqc_lane_4k``
     - word
   * - ``tbl_wdata``
     - in
     - 32
     - write data
   * - ``tbl_rvalid``
     - out
     - 1
     - read data of the read presented 4 cycles earlier
   * - ``tbl_rdata``
     - out
     - 32
     - read data; zero while ``tbl_rvalid`` is low
   * - ``bist_start``
     - in
     - 1
     - level; rising starts the lane's run, held high until done has been read
   * - ``bist_done``
     - out
     - 1
     - level; the run has ended, ``BIST_EN`` is low again; cleared when ``bist_start`` falls
   * - ``bist_fail``
     - out
     - 3
     - A, B, spur; valid while ``bist_done`` is high
   * - ``cfg_bypass``
     - in
     - 1
     - static: output x unchanged
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``LANE_SCAN_CHAINS``
     - lane scan segments, each ending in a lockup latch

The top never presents a ``tbl_`` access together with a valid bin of the same index in one cycle. A
lane must not receive ``bin_valid`` or ``tbl_valid`` while ``bist_start`` is high, nor in the cycle after
it falls.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ``tbl_`` access and a port A read of the same word in one cycle
     - the top delays the access by one cycle, and again while the same index is read (only repeated
       frame starts do that)
   * - register-port and engine access to one lane's table port in one cycle
     - the engine goes first; the register access waits (at most 8 cycles in all, except that an access
       to index 0 waits for as long as every beat is a frame start)
   * - register write to an A or B word between the engine's read and write of it
     - the engine's write overwrites it
   * - register write to an A or B word before the engine reads it
     - the engine updates the written value
   * - register write to a capture row before the engine has read that row's record
     - the engine uses the row as written: it takes x, y, y_image, j, the lane and p from the rows when
       it reads the record
   * - register access to the reference list or capture buffer while the matcher, the capture or the
       engine uses the macro
     - they go first; the register access waits
   * - table write and a beat reading the same word
     - a write presented to the lane in cycle c is seen by beats presented in cycle c + 1 and later; at
       the top, a write acknowledged before a beat enters ``in_data`` is seen by that beat
   * - register access to any table during an MBIST run
     - waits until the run ends, then completes on the destroyed contents
   * - register access to a register during an MBIST run
     - completes normally
   * - ``STATUS`` read and a frame slip in the same core cycle
     - the read returns ``frame_error`` as it was before the slip; a read in any later cycle returns
       it set
   * - ``STATUS`` write that clears ``frame_error`` and a frame slip in the same core cycle
     - the bit stays set
   * - a second MBIST start during a run
     - ignored
   * - ``MBIST_STATUS`` read in the cycle that a run's result is taken
     - the fail bits read 0 until the read that shows ``done``, which shows them all
   * - register request while the core is in reset
     - not acknowledged; executed after the reset ends
   * - acknowledge already raised in the core when it enters reset
     - stays raised; the transfer completes with valid data, and a table write is in the word it named
   * - ``rst_n`` falling at any instant of a table access
     - the access is either complete before the core enters reset or executed after the reset ends;
       every table word holds its old value or the value written, and no other word changes
   * - ``reg_rst_n`` during a transfer
     - ``reg_ack`` falls; the core completes the access (see *Maribo-IQC specification*, Resets) but its
       acknowledge is never taken for a later request
   * - first request after ``reg_rst_n`` rises
     - held (``reg_ack`` stays low) until the core has been idle for 4 ``reg_clk`` cycles, then executed
   * - ``reg_req`` still high when ``reg_rst_n`` ends
     - a new request: the port takes it once its 4-cycle wait is over. An access that the core had
       already executed is made a second time, and a ``TBL_DATA`` write is written again at the next word
   * - first beat after ``rst_n`` rises
     - dropped unless it is a frame start; the beat index starts at that frame start
   * - reference list or ``TONE_COUNT`` written while calibration is enabled
     - takes effect at a frame whose beat 0 comes at least 8 cycles after the acknowledge; the frame in
       between may use old or new values
   * - ``CTRL.cal_enable`` changed mid-frame
     - takes effect at the next beat with index 0
   * - ``CTRL.mu_shift`` changed while updates are pending
     - each update uses the value that stands when the engine reads its capture record
