Maribo-IQC specification
========================

Maribo-IQC corrects the image and flatness errors of the analyzer's 2,048-point FFT output, four bins per
core cycle, with a fixed latency of 11 cycles. Four identical lane partitions (``iqc_lane``, instances
``u_lane0`` to ``u_lane3``) each correct one bin per cycle as

.. math::

   y = A \cdot x + B \cdot \overline{x_{image}}

and then subtract a stored spur vector from the result or blank it. The top level (``maribo_iqc``)
distributes the input beat to the lanes, merges their results, runs the background calibration that
keeps A and B current, tests every memory with a built-in self-test, and gives a register port indirect
access to every table. The block is built in IHP SG13G2 and signed off at the slow corner (1.08 V,
125 C) with hold also at the fast corner.

A second product, Maribo-IQC 4K, does the same for a 4,096-point FFT. Its lanes hold 1,024 bins each
in three 1024x32 SRAMs, and it runs at 115.2 MHz. Both products are built from one source, and this
document gives the 4K's differences beside the base product's, topic by topic.

This document is the design's specification. The port and register level behaviour that a testbench
checks against is in the interface description, *Maribo-IQC interface*. The fixed-point behaviour is
modelled bit for bit by the reference model (``model/iqc_model.py``).

Products
--------

The FFT size N is the one parameter that tells the products apart. The build define ``IQC_4K``
selects the 4K, and ``rtl/iqc_product.svh`` turns it into the FFT size (``IQC_FFT_POINTS``), the top
and lane module names and the lane's SRAM cell. Package ``iqc_pkg`` derives everything else from the
FFT size: ``FFT_POINTS``, ``BEATS`` (N/4), ``INDEX_WIDTH`` and the width of a bin number. Without the
define the source builds the base product.

.. list-table::
   :header-rows: 1

   * - item
     - Maribo-IQC
     - Maribo-IQC 4K
   * - FFT size N, beats a frame
     - 2,048, 512
     - 4,096, 1,024
   * - beat and table index, bin number
     - 9 bits, 11 bits
     - 10 bits, 12 bits
   * - build define
     - none
     - ``IQC_4K`` (synthesis, simulation and equivalence alike)
   * - top, lane
     - ``maribo_iqc``, ``iqc_lane``
     - ``maribo_iqc_4k``, ``iqc_lane_4k``
   * - lane SRAM
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
   * - ``clk``
     - 122.88 MHz (8.138 ns)
     - 115.2 MHz (8.68 ns)
   * - constraints
     - ``constraints/maribo_iqc.sdc``, ``constraints/iqc_lane.sdc``
     - ``constraints/maribo_iqc_4k.sdc``, ``constraints/iqc_lane_4k.sdc``
   * - design descriptions and sign-off configurations
     - ``designs/`` and ``signoff/``, named after each level
     - the same, named after each 4K level, with the define
   * - vectors
     - ``tests/cases/``
     - ``tests/cases/4k/``
   * - layout builds
     - ``build/flow/maribo_iqc``, ``build/flow/iqc_lane``
     - ``build/flow/maribo_iqc_4k``, ``build/flow/iqc_lane_4k``, and simulation folders carry the product
       in their names
   * - make
     - ``make TARGET`` (``PRODUCT=base``)
     - ``make PRODUCT=4k TARGET``

Both products have the same instance names inside a level (``u_lane0`` to ``u_lane3`` at the top,
``u_table_a``, ``u_north.u_table_b`` and so on in a lane), the same 379 top-level pin names, clocks, resets
and modes, and the same register map. The 4K's modules, timing views, abstracts and GDS cells carry their
own names, so the two products can never be mixed up in a chip's library.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``clk``
     - 122.88 MHz (8.138 ns), 115.2 MHz (8.68 ns) in the 4K
     - datapath, tables, calibration, MBIST, all registers
   * - ``reg_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - register port handshake only
   * - both, in scan shift
     - 25 MHz (40 ns)
     - scan chains

The core clock is the ADC's 491.52 MS/s complex rate divided by four. A 2,048-point frame arrives as
512 beats of four bins, so the block keeps up with the FFT when it accepts a beat every cycle, which it
does in every mode but MBIST.

Release 2.0 is the 122.88 MHz grade of the block. Release 1.5, the grade for a 460.8 MS/s converter,
runs ``clk`` at 115.2 MHz (8.68 ns) and is built from its own commit. Both grades have the same function,
registers, latency, die, outlines and pins, so either drops into the same place in the chip. The
neighbours' own timing does not scale with the clock, so the port delays keep their values (see
Budgets), and the register and scan clocks stay as they are.

Maribo-IQC 4K runs at 115.2 MHz, the 460.8 MS/s converter's rate divided by four, and takes a
4,096-point frame as 1,024 beats. The faster grade is out of its reach because of the lane SRAM. The
1024x32 macro's read data leaves the clock 7.41 ns after it at the slow corner, against 6.56 ns for the
512x32, and 7.78 ns with 5% OCV. At 8.138 ns that leaves 0.10 ns after the uncertainty, less than the
forcing gate and the capture flop's setup alone (0.15 and 0.32 ns). The 4K keeps every other clock, the
uncertainty, the OCV and the port delays of the base product.

Beat format
-----------

A beat is 128 bits wide and carries four 32-bit slots. Each slot holds one complex bin with the real
part (I) in bits 15:0 and the imaginary part (Q) in bits 31:16, both two's complement, so that full
scale is 32,768. Beat j of a frame, 0 to 511 (0 to 1,023 in the 4K), carries:

.. list-table::
   :header-rows: 1

   * - slot (bits)
     - bin
     - bin in the 4K
     - corrected by
     - image slot
   * - 0 (31:0)
     - x[2j]
     - x[2j]
     - lane 0
     - 1 (0 in beat 0)
   * - 1 (63:32)
     - x[2048 - 2j] (x[1024] in beat 0)
     - x[4096 - 2j] (x[2048] in beat 0)
     - lane 1
     - 0 (1 in beat 0)
   * - 2 (95:64)
     - x[2j + 1]
     - x[2j + 1]
     - lane 2
     - 3
   * - 3 (127:96)
     - x[2047 - 2j]
     - x[4095 - 2j]
     - lane 3
     - 2

Slots 0 and 1, and slots 2 and 3, are mirror pairs (bins k and N - k, where N is the FFT size). In beat
0, slot 0 carries the DC bin and slot 1 the Nyquist bin x[N/2]; each is its own image, so lanes 0 and 1
take their own slot as the image in that beat. The rule applies to every beat whose index is 0.

``in_frame_start`` together with ``in_valid`` marks beat 0. The beat index counts valid beats from the
last frame start and wraps from 511 to 0 (from 1,023 in the 4K). A frame start restarts the count
whatever its value, so short frames are accepted, and a long frame simply wraps. From release 1.5 both
are reported in ``STATUS`` (see Frame errors below). After a reset, and after an MBIST run, beats are
dropped until the first frame start. ``in_frame_start`` without ``in_valid`` is ignored. The table index
of a beat in every lane is its beat index j, so each lane holds the coefficients of exactly N/4 bins,
512 or 1,024.

The output beat uses the same slot order. ``out_valid`` and ``out_frame_start`` follow the input
markers of the same beat 11 cycles later. ``out_data`` and ``out_frame_start`` are zero in every cycle in
which ``out_valid`` is low.

Frame errors
------------

Every table is indexed by the beat index, so a frame that slips against the FFT applies the
coefficients of the wrong bins. From release 1.5 such a slip sets ``STATUS.frame_error`` (bit 4), so
that software can see it. The bit is set by a forwarded beat, while ``STATUS.locked`` is 1, whose frame
start disagrees with the beat index wrapping to 0. That is either a frame start on a beat that would
have had index 1 to N/4 - 1 (a short frame), or an index that wraps from N/4 - 1 to 0 without a frame
start (a long frame, or a lost frame start). The beat itself is forwarded and indexed as before.
Frames of exactly N/4 valid beats (512, or 1,024 in the 4K) never set the bit, whatever the gaps in
``in_valid`` between them, and ``in_frame_start`` without ``in_valid`` has no effect. A long frame is
flagged at its beat N/4, and the frame start that ends it is a second slip, since the count restarted
at the wrap.

The bit stays set until software writes 1 to it or ``rst_n`` resets the block. The outcome of a
clearing write in the same cycle as a slip is given in *Maribo-IQC interface*, Register map.

.. list-table::
   :header-rows: 1

   * - event
     - ``STATUS.frame_error``
   * - a slip, as above
     - set
   * - ``rst_n`` low
     - cleared, with every other register
   * - ``reg_rst_n`` low
     - kept. The register file is in the ``clk`` domain, and ``reg_rst_n`` resets only the port's
       ``reg_clk`` side.
   * - an MBIST run
     - kept. No beat is forwarded during the run, so none can set it.
   * - the first frame start after a reset or an MBIST run
     - not set, since the block is not locked until that beat

Release 1.5 also raises the version in ``ID`` bits 15:8 from 0x01 to 0x02, so the register reads
0x4951020E. Release 1.4 reads ``STATUS`` bit 4 as 0 and its version as 0x01 (``ID`` reads 0x4951010E),
which tells software whether the bit is there. The 4K has a product code and version of its own in
``ID``, so that software can tell the table depth (*Maribo-IQC interface*, Register map).

Correction
----------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - storage
   * - bin x, image v, result
     - complex, 16-bit two's complement per part, integer scale
     - beat slot: I in 15:0, Q in 31:16
   * - A (flatness and gain)
     - complex, 16-bit per part, value = integer / 2\ :sup:`14` (unity gain is 16,384)
     - A word: a_r in 15:0, a_i in 31:16
   * - B (image term)
     - complex, ``IMAGE_COEF_WIDTH`` bits per part (W = 14), value = integer / 2\ :sup:`14`
     - B word: b_r in W-1:0, b_i in 16+W-1:16; the other bits are stored and ignored
   * - spur vector s
     - complex, 15-bit per part, integer scale
     - spur word: s_r in 14:0, s_i in 29:15, blank flag in 31, bit 30 stored and ignored
   * - tone t
     - complex, 16-bit per part, integer scale
     - reference list, see Calibration

With W = 14, B spans ±0.5, which corrects an image as strong as -6 dBc. The resolution of both
coefficients is 2\ :sup:`-14` (about -84 dB).

Arithmetic
~~~~~~~~~~

For a bin x with image v, each lane computes the two sums of four exact products

.. code-block:: none

   P_r = a_r*x_r - a_i*x_i + b_r*v_r + b_i*v_i
   P_i = a_r*x_i + a_i*x_r + b_i*v_r - b_r*v_i

then rounds half up and saturates to 16 bits,

.. code-block:: none

   y_r = sat16((P_r + 2^13) >>> 14)
   y_i = sat16((P_i + 2^13) >>> 14)

where ``>>>`` is an arithmetic shift and sat16 clamps to [-32768, 32767]. The spur stage then gives

.. code-block:: none

   z = 0                                          if the spur word's blank flag is set
   z_r = sat16(y_r - s_r), z_i = sat16(y_i - s_i)  otherwise

and the lane outputs z, or x unchanged while the ``CTRL.bypass`` bit is set. Bypass is set after reset,
so the block passes the FFT output through until software has loaded the tables. The latency is the
same in both cases.

Pipeline
~~~~~~~~

A beat on ``in_data`` in cycle c leaves on ``out_data`` in cycle c + 11, whatever the traffic, the
calibration or the register port do. Edge 1 below is the clock edge at the end of cycle c, and each edge
loads one register stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 1
     - input register, beat index
     - top, west end of the band
   * - 2
     - distributor register of each lane (bin, image, index, frame start, tone mark)
     - top band, under each lane
   * - 3
     - lane input register at the pins
     - lane
   * - 4
     - table index sampled by the three SRAMs (port A)
     - lane
   * - 5
     - A, B and spur words captured, one flop per read-data bit
     - lane, at the macro pins
   * - 6 to 8
     - products, carry-save merge, final add with rounding and saturation (y)
     - lane logic band
   * - 9
     - spur subtract or blank, saturation; tap register
     - lane logic band
   * - 10
     - lane output register
     - lane, at the pins
   * - 11
     - output register, fed straight from the lane output registers
     - top, east end of the band

Seen at the lane's own ports, a bin presented in cycle c gives its result in cycle c + 8 and, for a
marked tone bin, its taps in cycle c + 7. The tone mark is set by the tone matcher between edges 1
and 2 (see Calibration). The 4K has the same stages and the same latency.

The 512x32 SRAM's read data leaves the clock about 6.56 ns into the 8.138 ns period at the slow corner,
and the 4K's 1024x32 later still (see Clocks and rates). Each read-data bit therefore drives exactly one
capture flop placed at the macro pin, through one gate that forces it to 0 in ``test_mode``. The
datapath, the table port and the MBIST comparators read that flop, never the macro pin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - size (um)
     - count
     - port A
     - port B
   * - A, B, spur
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - three per lane, 12 in all
     - reads index j of every valid beat
     - table writes and read-back (``tbl_`` port)
   * - A, B, spur in the 4K
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - three per lane, 12 in all
     - as above
     - as above
   * - reference list, capture word 0, capture word 1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 3, at the top, in both products
     - single port, shared by its users
     -

The 1024x32 macro is as wide as the 512x32 and 165.60 um taller, so the 4K's lane keeps the base
product's macro stack and grows in height (see Floorplan). Every macro sits behind a wrapper that ties
``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones, and that brings out the BIST ports
separately. The macros have no collision handling, so two accesses to one word of a lane macro in one
cycle are never made. The top knows the index that port A reads in every cycle and delays by one cycle
any ``tbl_`` access that would meet a port A read of the same word (any access, read or write). A lane
then accepts every ``tbl_`` access in the cycle it arrives. Both ports of all three lane tables are
driven straight from the lane's pin registers: an access presented at the lane pins in cycle c reaches
the macro at the edge that ends cycle c + 1, for ``bin_`` and ``tbl_`` alike. A ``tbl_`` write presented
in cycle c is seen by beats presented in cycle c + 1 and later. Read data of a ``tbl_`` read presented in
cycle c returns on ``tbl_rdata`` in cycle c + 4.

Calibration
-----------

In background calibration the front end injects tones at up to 64 listed bins per frame, at most one
tone per beat. Lanes forward the input and the output before the spur stage of each tone bin and of its
mirror to the calibration engine at the top, which runs one LMS step per tone and frame and writes A and
B back through the lanes' table ports before that bin is read in the next frame, 512 cycles later in
the base product and 1,024 in the 4K.

Reference list
~~~~~~~~~~~~~~

Software writes the tone entries into the reference list (one 64-bit row per entry, entries 0 to
TONE_COUNT - 1), sorted by beat index, and sets ``TONE_COUNT`` (at most 64). An entry holds the bin
number k in bits 10:0 of its low half (11:0 in the 4K), and the expected complex tone t in its high
half (t_r in 15:0, t_i in 31:16). Other bits are stored and ignored. The beat index j and the tone lane
follow from k and the FFT size N (2,048 or 4,096):

.. list-table::
   :header-rows: 1

   * - bin k
     - tone lane
     - beat j
   * - even, below N/2
     - 0
     - k / 2
   * - odd, below N/2
     - 2
     - (k - 1) / 2
   * - even, above N/2
     - 1
     - (N - k) / 2
   * - odd, above N/2
     - 3
     - (N - 1 - k) / 2
   * - 0 or N/2
     - none (skipped)
     - 0

For example, bin 3,000 of the 4K is even and above 2,048, so it is corrected by lane 1 at beat 548.

The image lane is the other lane of the pair (lane XOR 1), at the same index j.

Matching
~~~~~~~~

The tone matcher works on forwarded beats only. At each beat with index 0 it samples ``CTRL.cal_enable``
and ``TONE_COUNT``; the frame is matched if calibration was enabled, and the entry pointer p returns to
0. At every forwarded beat with index i of a matched frame, while p is below the count:

- if entry p has beat j equal to i, it is consumed (p advances). If its bin is neither 0 nor N/2 the
  beat is marked as a tone beat for its tone lane and image lane;
- if entry p has beat j below i, it is consumed without a mark (an unsorted or duplicate entry);
- otherwise nothing happens.

At most one entry is consumed per beat. A frame start resets p even when entries are left, and those
entries are not matched in that frame. The reference list and ``TONE_COUNT`` must be written while
calibration is disabled, that is once ``STATUS.cal_active`` reads 0 after ``CTRL.cal_enable`` was
cleared: ``cal_enable`` takes effect only at the next beat with index 0, so a frame that is matched when
it is cleared goes on matching, and a list rewritten then is used by the rest of that frame. A write
while calibration is enabled takes effect at a frame whose beat 0 comes at least 8 cycles after the write
is acknowledged, and the frame in between may use either.

Capture
~~~~~~~

Both marked lanes forward, on their ``tap_`` ports, the bin input x and the rounded result y before the
spur stage, so that blanking or a spur vector at a tone bin does not disturb the loop. For each tone the
top writes one capture record into the next slot w of a circular buffer of 64 slots, one 64-bit row in
each capture macro:

.. list-table::
   :header-rows: 1

   * - row
     - low half
     - high half
   * - capture word 0, slot w
     - x_tone (tone lane input)
     - y_tone (tone lane result)
   * - capture word 1, slot w
     - y_image (image lane result)
     - j in 8:0, tone lane in 10:9, entry p in 16:11, other bits 0
   * - capture word 1 in the 4K
     - as above
     - j in 9:0, tone lane in 11:10, entry p in 17:12, other bits 0

If 64 records are waiting, the new record is dropped and ``STATUS.overflow`` is set. This cannot happen
with frames of N/4 beats; it can with many short frames.

Update
~~~~~~

The engine takes the records in order. For each it reads t from entry p, the A word of the tone lane at
index j and the B word of the image lane at index j (through the table ports), and computes, with
mu = 2\ :sup:`-s` and s = ``CTRL.mu_shift`` as it stands when the engine reads the record:

.. code-block:: none

   e_r = t_r - y_r                e_i = t_i - y_i
   GA_r = e_r*x_r + e_i*x_i       GA_i = e_i*x_r - e_r*x_i        (GA = e * conj(x))
   GB_r = u_r*x_r - u_i*x_i       GB_i = u_r*x_i + u_i*x_r        (GB = u * x, u = y_image)
   k = 16 + s
   A_r' = sat16(A_r + ((GA_r + d0) >>> k))      A_i' = sat16(A_i + ((GA_i + d1) >>> k))
   B_r' = satW(B_r - ((GB_r + d2) >>> k))       B_i' = satW(B_i - ((GB_i + d3) >>> k))

This is A += mu (t - y) conj(x) and B -= mu y_image x in the stored scales. The dither values d0 to d3
lie in [0, 2\ :sup:`k`) and make the rounding stochastic, so that updates smaller than half an LSB still
move the coefficient on average. Without them a loop gain of 1/64 leaves B up to 32 LSB short of the
null for ever. The dither comes from a 32-bit linear feedback shift register r, set to 1 by reset and
advanced once after each update:

.. code-block:: none

   r' = {r[30:0], r[31] ^ r[21] ^ r[1] ^ r[0]}       (x^32 + x^22 + x^2 + x + 1)
   d0 = r mod 2^k          d1 = {r[15:0], r[31:16]} mod 2^k
   d2 = rev(r) mod 2^k     d3 = {rev(r)[15:0], rev(r)[31:16]} mod 2^k

where rev reverses the bit order. The engine writes A' to the tone lane and B' to the image lane, with
each B part sign-extended to 16 bits in its half word, and counts the update in ``CAL_COUNT``.

Schedule and deadline
~~~~~~~~~~~~~~~~~~~~~

The engine is pipelined with its table reads included and starts a new tone at most every 6 cycles when
nothing else holds it. It keeps two tones in flight, one reading its words and one computing and writing.
Within a frame two updates never touch the same word, because tones lie in distinct beats. In frames
shorter than about 8 beats a tone's next record can reach the engine before its previous update is
written, so the engine holds the read of a word until the write of that word in flight has been issued,
and no update is lost. That round then takes 8 cycles instead of 6. With frames of N/4 beats, the update
of a tone in beat j reaches the table before beat j of the next frame is read, which comes 512 cycles
later in the base product and 1,024 in the 4K. With shorter frames updates still land in order, but may
come after that read. The worst case is 64 tones in consecutive beats with a beat every cycle. The
captures take the capture macros' only port first, so the engine starts after the 64th capture, and tone
n (0 to 63) is written about 64 + 6n + 12 cycles after the first capture. The last update then lands
about 110 cycles ahead of its deadline, and in the 4K, whose frame is 512 beats longer, about 620 cycles.

The engine's table accesses take priority over the register port's. A register-port table access waits
at most 8 cycles for the engine and the collision rule together, except during an MBIST run and, for an
access to index 0, for as long as every beat is a frame start. A register write to an A or B word that
the engine is updating, between the engine's read and its write, is overwritten.

Register port
-------------

The register port is a four-phase request and acknowledge interface in the ``reg_clk`` domain, with a
12-bit word address and 32-bit data; the interface description has the protocol and the register map.
All registers and tables live in the ``clk`` domain. The port captures the address, write flag and write
data into ``reg_clk`` flops without reset when it accepts a request, and raises a request level that
crosses into ``clk`` through a two-flop synchronizer. The core samples the held fields once the
synchronized request is high, executes the access, loads the read data into ``clk`` flops without reset,
and raises an acknowledge level, which crosses back through a two-flop synchronizer. The port then takes
the read data into its output register and raises ``reg_ack``. The core also reports a busy level (a
request seen, an access executing or an acknowledge raised), synchronized into ``reg_clk``.

The core's acknowledge level, its busy level and the request synchronizer are not reset by ``rst_n``.
A request pending when the core enters reset waits, and is executed once the reset ends, in the table
window that the reset left (lane 0's A table, index 0). An acknowledge already raised when the core
enters reset stays raised, so the transfer completes with its valid data.

A table write is acknowledged on the edge that grants it. A 64x64 table is written on that same edge,
since its enables follow the register block's state. A lane table write passes the table arbiter's
access register and the lane's table port registers and reaches the macro two edges later, so those
registers have no reset, and a granted write lands in the word it named even when the core enters reset
behind it. A table read is acknowledged once its data has come back.

Resets
------

``rst_n`` is synchronized once at the top and pipelined by one register to each lane and to the top's
own ``clk`` logic, so that all of them enter and leave reset on the same edge. ``rst_n`` clears only the
synchronizer's first stage at once, and the second stage takes the assertion on the next rising edge,
so the ``clk`` logic enters reset on the second rising edge of ``clk`` after ``rst_n`` falls (the third,
if the fall comes within a flop's setup time of the first edge). We synchronize the assertion as well
as the release because most SRAM pins follow state that the reset clears, and an asynchronous
assertion could move an enable, address or data pin inside a macro's setup or hold window and leave a
word undefined.

The reset level leaves its register just after the entry edge, and from there it reaches two kinds of
pins. It clears the flops with a reset, through the reset tree, which is built for the release and
can take most of a cycle, so their outputs and what follows from them, some SRAM addresses and data
among them, settle only during the reset. It also reaches a few gates directly, on paths that are timed
like any other: the enables of the 64x64 macros are held low from the first edge of reset, the table
arbiter takes no new access, and the register block raises no acknowledge and snoops no reference row.
The lane macros need no gate at their pins, since both ports are driven by registers without reset
that move only on clock edges: port A's enable register loads ``bin_valid`` gated by the lane's
``rst_n``, so it loads 0 from the first edge of reset, and port B's registers carry an access granted
before that edge to its macro. So the access that the macros took on the entry edge is complete, the
pins that still move do so with every enable low, and a table access granted before the entry edge
still reaches its macro (see Register port). Flat timing checks both halves: setup from the reset
registers to the SRAM enables, and hold from them through the clear pins to every SRAM pin (``make
check-flat-timing``).

``reg_rst_n`` is synchronized in ``reg_clk`` with asynchronous assertion and synchronous release,
since the register port holds no SRAM. In ``test_mode`` every asynchronous reset, the lanes' included,
comes straight from the ``rst_n`` pin, selected after the synchronizers and the lane reset registers,
so no scan flop drives a reset.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - from the second rising ``clk`` edge after the fall, all ``clk`` state returns to its reset value:
       registers, beat index and lock, matcher, capture buffer pointers, engine, dither register, MBIST
       status. The tables keep their contents: every table word is either as it was or as the last
       access before that edge wrote it. The matcher's copies of reference entries 0 to 2 follow their
       rows and are kept too. Beats that have not come out by that edge are dropped. A
       register request is not executed until the reset ends (see above). A ``TBL_DATA`` access whose
       request waited through the reset uses the reset ``TBL_SELECT`` and ``TBL_INDEX``: a write lands at
       lane 0, table A, word 0, and a read returns that word; like any access to index 0, it also waits
       while every beat is a frame start.
   * - ``reg_rst_n`` low
     - ``reg_ack`` and ``reg_rdata`` go low and the port forgets the request it had. An access already
       executing in the core completes there (a write takes effect, read data is discarded), and one
       whose request was still crossing may or may not be executed. After the reset ends the port accepts
       no request until the core's busy level has been low for 4 consecutive ``reg_clk`` cycles, so the
       acknowledge of a request cut off by the reset is never taken for a new one.

In ``test_mode`` the ``rst_n`` pin reaches every reset pin directly, and the constraints bound that path
to 8.68 ns, the tester's wait after ``rst_n`` changes. The wait is part of the test protocol, which every
grade keeps, so it is release 1.5's period and not the core clock's. Outside ``test_mode`` the resets are
bounded to one core period into their synchronizers.

Both resets must be held for at least 2 cycles of their own clock, with the clocks running. The ``clk``
logic leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises (two synchronizer stages and
the reset register), so the first beat that can be accepted is the one sampled on the fourth edge. A
``rst_n`` of 2 cycles keeps the ``clk`` logic in reset over at least 3 edges, more than the 2 registers
that a granted lane table access still passes, so no access from before the reset is in flight after
it, and read data from before it never returns after it. A shorter pulse may be missed or may give a
shorter reset. At power-up the ``clk`` outputs are unknown until the second edge with ``rst_n`` low,
since the reset clears them only then.

Memory built-in self-test
-------------------------

A write of 1 to ``MBIST_CTRL`` starts one run, which tests every port of all 15 macros with March C-
through the macros' BIST ports only:

.. code-block:: none

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The start first stops the tone matcher and the engine, drops input beats, holds register-port table
accesses, and waits until every table port is idle. The macros forbid any access in the cycle before and
after a ``BIST_EN`` change, so ``BIST_EN`` rises on both ports of every macro with all enables low, stays
high for the whole run, and falls the same way. Each macro sees exactly one clock edge with ``BIST_EN``
high and every enable low before its first BIST operation, and exactly one after its last. In the base
product one controller in each lane tests its three macros in parallel, on port A and then on port B (the
4K's March follows below). It has a pattern generator and comparators in each of the lane's two logic
bands (one for the A macro, one for the B and spur macros), so that only start, done and fail cross
between them. 10 operations on 512 words on two ports take 10,240 cycles. A controller at the top tests
the three 64x64 macros at the same time in 640 cycles. The run ends with ``MBIST_STATUS.done`` and 15
fail bits, one per macro, at most 10,400 cycles after the start write was executed (the limit is 12,000).
With no tone in flight at the start, a run of the base product takes exactly 10,263 cycles. Counting the
cycle in which the start write is executed as cycle 0, beats are dropped in cycles 1 to 10,262, and
``MBIST_STATUS.done`` is set and busy cleared in cycle 10,263, the first cycle in which a beat with a
frame start is taken again. The fail bits read as 0 from the start until ``done`` is set, and then all at
once, so a status read during the run never shows a partial result. In release 1.5 the run control took
the fail bits some cycles before it set ``done``, and a read in between could see them with ``done`` low.

Functional traffic is dropped during the run, and the tables must be reloaded after it: their contents,
the reference list and the capture buffer are lost, and the capture buffer is emptied. The start also
clears ``STATUS.locked`` and ``STATUS.cal_active`` and returns the capture buffer's write slot to 0;
``CAL_COUNT`` and the dither register keep their values. Beats are dropped after the run until the next
frame start, and table accesses held during the run go ahead from the cycle after ``done`` is set. A
``rst_n`` during a run ends it when the core enters reset, with ``BIST_EN`` falling whatever the macros
are doing, so their contents are undefined afterwards and ``done`` stays low until a new run. This is
the one case in which a reset may leave a table word undefined, and the tables must be reloaded after
any MBIST run. Outside a run the BIST pins hold their idle values, which are their reset values, so a
reset does not move them.

Two-port March in the 4K
~~~~~~~~~~~~~~~~~~~~~~~~

Port A and then port B of a 1,024-word macro would take 10 x 1,024 x 2 = 20,480 cycles, far over the
limit. The 4K's lane controller (``iqc_march_dual``) therefore works both ports of its macros at once.
In each read-write element the leading port reads a word while the other port writes the word that was
read in the cycle before, with the element's write value, so the two ports never meet on one word and
the element takes N + 1 cycles for N words. The w0 element and the final r0 split the words between
the ports, the even words to the leading port and the odd words to the other, so each takes N/2
cycles. The March then runs a second time with port B leading, so that over the two passes each port
reads and writes every word in every element.

.. list-table::
   :header-rows: 1

   * - element
     - cycles, N = 1,024
   * - up(w0), split between the ports
     - 512
   * - up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), N + 1 each
     - 4,100
   * - up(r0), split between the ports
     - 512
   * - one pass
     - 5,124
   * - two passes
     - 10,248

With the run control's start and end (23 cycles, as in the base product) a 4K run with the engine idle
takes exactly 10,271 cycles, against the limit of 12,000: ``MBIST_STATUS.done`` is set and busy cleared
in cycle 10,271, counting the cycle in which the start write is executed as cycle 0, as the 4K bench
prints. The top's controller is the base product's and tests the three 64x64 macros in 640 cycles
alongside. The base product keeps its port-by-port March and its run of exactly 10,263 cycles.

Note that the write of one word and the read of the next fall in the same cycle. A coupling fault by
which that write disturbs the word being read is read before it acts, and that word is written over in
the next cycle, so the element cannot see it. Each pass therefore walks the words in an order of its
own, the position's bits rotated right by one in the first pass and by two in the second, so that
neighbouring words are never taken in consecutive cycles and no pair of words is consecutive in both
passes. A down element walks the same order backwards. What is left is an idempotent coupling by which
one port's write forces the word that the other port reads in the same cycle to the written value, in
the pass in which that port writes: for words 512 apart (consecutive in the first pass, in which
port B writes) and 256 apart (consecutive in the second, in which port A writes), such a fault of the
writing port escapes. The unit test of ``iqc_march_dual`` plants these as its listed escapes, and
catches the same pairs as faults of the cells.

The run must catch each of these faults on either port of any lane macro, each setting that macro's
fail bit alone:

.. list-table::
   :header-rows: 1

   * - fault
     - example
   * - stuck read bit
     - one bit of the port's read data stuck at 0 or 1
   * - address fault
     - the port's decoder maps one address onto another word, so a write to either reaches both
   * - coupling between neighbouring words
     - a write to word i forces a bit of word i + 1 to the written value

Test
----

Full scan uses mux-scan flops inserted by the flow. ``scan_en`` selects shift, and ``test_mode`` is held
high in both shift and capture. Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with
``scan_en`` on the test enable. A scan chain never mixes clock domains.

Each top chain that covers the lanes runs through one segment of at most 149 flops in each of the four
lanes in turn (``u_lane0`` to ``u_lane3``) and ends in one rising-edge flop at the top next to its
``scan_out`` pin, so no chain exceeds 600 flops. Each lane segment ends in a lockup latch, clocked by that
lane, at its ``scan_out`` pin, so shift holds between neighbours whatever their clock skew. The top flop
keeps the latch's half-cycle launch off the 20 ns output budget. With 12 lane chains and 4 top chains,
chains 0 to 11 run through the lanes, chains 12 to 14 hold only the top's ``clk`` flops and chain 15, the
last, holds the ``reg_clk`` flops. The top has about 2,300 ``clk`` flops, more than three chains of 600
take, so each chain through the lanes also carries a tail of about 60 top flops after lane 3's lockup
latch and before its end flop. All ``clk`` chains then come out 506 or 507 flops long and the
``reg_clk`` chain 91 (release 2.0), and no top flop
feeds a lane's scan input, so every hop into a lane starts at a pin or a lockup latch. With ``test_mode`` set every SRAM read-data capture
flop loads 0, so capture loads no unknown.

The 4K has the same chains, segments and lockup latches, with the same limits of 149 and 600 flops.
Its chain lengths and scan order come from its own layout.

Floorplan
---------

The die is 2,978.40 by 1,840.86 um (1.618:1). The four lanes stand side by side across its width in the
same orientation, 3.36 um apart, so their pins meet the band at the same offsets and one set of lane
budgets holds in every position. The channels are as narrow as the well rules allow: each lane's
n-wells reach 0.24 um past its rows, which end 0.48 um inside its edge, and the SRAMs' n-wells reach
their west edge, 0.56 um inside the lane, while the kit asks 3.2 um between n-wells of different nets.
A band of 68 rows (257.04 um) along the south edge holds the top logic. Its rows end one site
(0.48 um) inside the die's west and east edges, as the lanes' rows do, so that no well or implant of
an end cell reaches past the die. The
data flows west to east along the band: from the ``in_`` pins on the west edge, each behind a buffer
beside its pin, to the input register, then each distributor register under its lane's pins, and the
output register by the ``out_`` pins on the east edge. The input and output registers are placed by the
placer between their pins and the lanes: in release 1.3 the input register spreads from 118 to 2,401 um
from the west edge, toward the lanes that it feeds, and the output register stands between 2,475 and
2,874 um. Held against their pins, the 256 beat wires between the band's ends and the lanes need
repeaters inside the block, about 5,000 um2, which takes the top over its 56% utilization (56.02%, run
021; run 016 found the same with hold padding).
The calibration engine and the three 64x64 macros sit in the middle of the band, and the register port
block and the test pins on the south edge, with ``clk`` and ``rst_n`` in the middle.

Every grade keeps the top's pins where release 1.5 placed them, so that it drops into the same place in
the chip. The floorplan places each signal pin from a list written from release 1.5's routed top, on
its layer, at its centre and with its size, and ``make check-pins`` holds the routed top's die area and
every pin's name, direction, layer, shape, place and order to that list. No pin has moved in release
2.0.

The macros block Metal1 to Metal4, and only Metal5, which runs east to west, crosses them. Inside a lane,
from south to north: the logic band with the ports, the datapath, the table port, the A-side MBIST logic
and the capture flops of the A macro; the A macro (R0, pins facing south); the B macro (MX, pins facing
north); a small north band with the B and spur capture flops, their table-port logic and their MBIST
comparators; the spur macro (R0, pins facing south). Every macro keeps a halo of 10 um. The macros sit
against one side of the lane and leave a corridor on the other for the nets between the two bands. The
corridor is sized by the router: beside the A and B macros it holds no rows, so no cell, rail or strap
via stands in its upright tracks, and it carries the 173 nets that cross the placed lane on 116 tracks
of each layer (56 um), 75%. The floorplan check holds it to 80%, under the 81% that routed without a
violation (run 019). The lane is 742.08 by 1,583.82 um, with a logic band of 712 um.

Floorplan of the 4K
~~~~~~~~~~~~~~~~~~~

The 4K's floorplan is the base product's, scaled to its taller macros. Its targets, derived under
Sizing:

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - die
     - at most 7,962,000 um2, about 3,570 by 2,230 um (1.60:1)
   * - lanes
     - at most 1,760,000 um2 each, about 890 by 1,973 um, side by side in one orientation, 3.36 um
       channels
   * - band
     - 257 um, the base product's height
   * - utilization
     - about 57% in a lane, about 46.5% for the top's own cells and macros in the band
   * - corridor
     - about 180 um beside the macros, at most 80% of its tracks
   * - pins
     - the base product's edges: beat input west, corrected beat east, register port and test pins
       south

The band keeps its height although the top's own content would fill only 213 um of it at 56%. The
64x64 macros and their halos take about 84 um of that, which would leave about 129 um of rows above
them, and the 225 um band of run 009, with about 141 um there, did not route above the middle macro.
The 4K's beat wires are also about 20% longer than the base product's. So the top's own utilization
stands at about 46.5%, and the lanes carry the difference at about 57%, which their macros make easy
to route. A band that a routed trial shows to need more height takes it from the lanes, and the die
stays as it is.

Inside the lane the stack is the base product's, with the same orientations and halos. The A and B macros
stand between the logic band and the north band, so the B and spur words cross about 800 um of corridor
in the cycle after capture, against 470 um in the base product. The corridor is sized from the placed
lane's crossing count at 80% of its tracks, as in the base product. At two tracks per micron on each of
Metal2 and Metal4 (116 tracks on 56 um), 180 um gives about 750 tracks, where release 2.1's 199 crossing
nets would need about 250.

Power grid
----------

The lane's grid uses Metal1 rails, TopMetal1 straps, which are its supply pins, and Metal5 straps over
the macros' Metal4 supply pins. Metal5 straps across the rows of standard cells are left out: stacked on
the rails, their vias built walls across Metal2 to Metal4 that overflowed global routing. Lane signals route on Metal1 to Metal5. The top uses
Metal1 to TopMetal2, and its TopMetal2 straps join the lanes' TopMetal1 pins. The lane's TopMetal1
straps stand at least 18 um inside its edges, and its abstract blocks TopMetal1 only from 3 um inside
them. In each channel, with that space beside it, one TopMetal1 strap of the top runs up the whole die,
VDD, VSS and VDD from west to east, and joins the TopMetal2 straps over the band to those over the lanes. Without
them the band's grid and the lanes' would meet nowhere, since the top's other TopMetal1 straps stop at
the lanes.

The 3% static drop limit per rail is shared as 2% inside a lane and 1% in the top's grid, since the drops
add. Drop is checked under
the sustained workload and under the MBIST run with all macros active. The shares are of the nominal
supply, 1.20 V, at the typical corner at which sign-off and the own MBIST check figure power and drop,
so they allow 24 mV in a lane and 12 mV in the top's grid. Against the slow corner's 1.08 V the same
drops are 2.2% and 1.1%. The 4K's grids and shares are the base product's, with the MBIST run's 15
macros active at once as in the base.

Clock structure
---------------

The top builds a balanced clock trunk from the ``clk`` pin along the band to the four lanes' clock pins and
the band's registers, and balances its registers against the lanes' internal latency. The ``reg_clk``
tree stays inside the register port block. The MBIST controllers and the calibration engine have clock
gates of their own, since they are idle most of the time, and from release 2.1 so do the banks below.

In a lane one gate clocks the beat input registers, the datapath and ``res_data``. It is open while a
beat is anywhere between the lane's pins and ``res_data``, and for the cycle that clears ``res_data``, so
every stage loads as before while beats stream and all of them hold once the pipeline is empty. A gate
for each stage did not fit the lane's area, since each brings its own branch of clock tree. The tap
registers load on a marked beat and on the cycle after it, which clears them. The table words' capture
flops load on a read of their table, and also during a whole MBIST run and in ``test_mode``, because the
MBIST comparators read them and scan capture must load them with 0. The beat words' capture flops load
on every beat and stay on the free clock. The tap registers and ``res_data`` are reset, since their gate
stays shut until the first beat and they must read 0 before it.

At the top, a bank of flops that loads on one condition has a gate of its own with that condition as
enable, and loads on every edge of its gated clock, so it needs no hold mux. A bank that loaded on every
cycle but matters only with a beat, a tone or a table access is gated on the valid that travels with its
data. Each gate is the wrapper's ``sg13g2_slgcp_1`` on ``clk`` (``reg_clk`` for the held request fields),
never behind another gate.

.. list-table::
   :header-rows: 1

   * - unit
     - banks and their enables
   * - distributor
     - input register on ``in_valid``; each lane's index, bin and image on ``beat_valid``
   * - capture
     - each stage of the tone delay line on the valid entering it; tap register on the last stage's valid
   * - table arbiter
     - each lane's command fields on that lane's access; read lane pipeline while a read enters or is in
       flight; return words on a returning read
   * - matcher
     - each early entry on its row's snooped write; each queue row on the capture at its tail
   * - register block
     - command fields on start; read data on completion; ``CTRL``, ``TONE_COUNT``, ``CAL_COUNT``, window
       select, window index and the low half of a row on their own writes or updates
   * - register port
     - held request fields on accept
   * - engine
     - record, old tone, error, operands, products, dither, sum, each shift result, held words, write
       words and LFSR on their load conditions, with the engine's own condition folded in where the load
       condition does not imply it
   * - output register
     - ``res_valid`` of lane 0 or ``out_valid``, so that the cycle after the last beat loads the lanes'
       zero ``res_data`` and ``out_data`` reads 0 whenever ``out_valid`` is low

The synchronizers, ``core_ack``, ``core_busy``, the beat markers and the control flops that set and clear
on several conditions stay on the free clocks. In a two-state simulation a flop behind a closed gate is
reset only by a falling edge of its reset, so the testbench runs the clock with ``rst_n`` high before it
drops it.

The SRAMs' clock pins are held to the registers' bound on insertion delay. Their read paths need no
earlier clock: with each clock pin at its level's mean, the worst read into a capture flop keeps about
1.0 ns of setup slack at the slow corner in the lane and 2.3 ns at the top. An early clock only eases
the inputs' long hold (the macros ask about 1 ns at the slow corner), which otherwise costs hold
buffers. The lane's SRAMs are clocked with its registers, since a stage of its tree is twice the bound.
At the top each macro's leaf buffer is moved up one stage and then made weaker, aiming at 0.1 ns before
the registers' mean on the placement, and goes back where the tree put it if even the weakest size
leaves it earlier. In release 1.1 that saved about 1,500 um2 of hold buffers. At release 1.2's floorplan
no leaf came within the aim, so every SRAM is clocked with the registers. In release 1.3 the top's four
SRAM clock pins stand 0.026 to 0.045 ns before the registers' mean after the tree (run 022).

The 4K's lane clocks its three macros early, about 0.25 ns before its registers' mean and within the
0.3 ns bound, because the 1024x32 read leaves too little of the period for wire and skew (see
Budgets). The macros' inputs can afford it, with over 5 ns of setup to spare, and the early clock
eases their long hold. The top's macros are clocked as in the base product.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - 512x32 read to capture flop
     - 8.138 - 0.26 uncertainty - 6.89 (6.56 ns read with 5% OCV) - 0.15 gate - 0.32 setup of the scan
       flop leaves about 0.52 ns for wire and skew (1.06 ns at release 1.5's 8.68 ns). The capture flop
       stays at the pin behind one forcing gate, and each macro's clock pin arrives no later than its
       capture flops' clock
   * - 1024x32 read to capture flop, 4K
     - 8.68 - 0.26 - 7.86 (a 7.48 ns read at a realistic clock slew and load, with 5% OCV) - 0.15
       gate - 0.32 setup leaves about 0.09 ns, and run 025 lost 0.24 ns of the 512x32's budget to wire
       and skew. The macros' clock pins arrive about 0.25 ns early (see Clock structure), which leaves
       about 0.34 ns. The next lever is a capture flop without scan, held at 0 in ``test_mode``, which
       needs no forcing gate
   * - B and spur words, north band to logic band
     - about 470 um of corridor in the cycle after capture, about 800 um in the 4K
   * - 64x64 read to capture flop
     - 5.15 ns read, about 2 ns left
   * - SRAM input hold
     - about 1.0 ns (data) and 0.85 ns (address) at slow, 0.40 and 0.34 ns at fast; hold buffers stay
       under 10% of cell area
   * - lane ports
     - registered on both sides, 3.8 ns of the period on each side of the pin, one set for all four
       positions; the lane output to the east output register crosses up to 2.8 mm of the band in one
       cycle, on repeaters in the upper metals (3.5 mm from the west input register to the east output
       register in the 4K)
   * - lane scan inputs, 4K
     - the lane before launches ``scan_in`` from its lockup latch on the falling edge and must reach its
       ``scan_out`` pin by the period less its ``scan_out`` budget (2.0 ns), and the top's wire adds up to
       0.3 ns. The input delay is therefore 8.68 - 2.0 + 0.3 = 6.98 ns, which leaves 1.7 ns, less setup
       and uncertainty, from the pin to the chain's first flop. Each mode uses its own period and
       ``scan_out`` budget. The base product keeps the general 3.8 ns
   * - port delays
     - input beat 3.5 ns, output beat 3.9 ns, register port 9 ns, test pins 20 ns, the same in both
       grades and both products
   * - flow margin
     - the layout stages aim at 0.1 ns of setup slack at both levels, so that sign-off lands above zero
   * - signal transition
     - at most 2.0 ns at every corner, set in both levels' constraints. The cells are characterized to
       2.5 ns, and only small gates driving long band wires came near that. A tighter limit costs
       repeaters that the utilization target leaves no room for (1.2 ns costs about 9,000 um2 at the
       top)
   * - utilization
     - 56% at each level (standard cells without fill or decap, plus macros, over the core; at the top
       the lane outlines are left out of both). In the 4K, 56% over the whole block, about 57% in a lane
       and about 46.5% at the top (see Floorplan of the 4K)
   * - channels between lanes
     - at most 25 um
   * - IR drop
     - 2% in a lane, 1% at the top
   * - calibration
     - a new tone at most every 6 cycles, table reads included
   * - latency
     - 11 cycles against 12, in both products
   * - lane corridor
     - at most 80% of its tracks, judged by the router (run 019)
   * - MBIST
     - 10,240 cycles of March C- plus 23 of start and end, exactly 10,263 with the engine idle and at
       most 10,400 with tones in flight, against 12,000. In the 4K, 10,248 cycles of the two-port March
       plus start and end, at most 12,000
   * - scan
     - at most 149 flops per lane segment and 600 per chain
   * - clock insertion delay
     - every register within 0.3 ns of its level's mean, and each lane's mean within 0.3 ns of the
       top's, at every corner, so that the lane budgets hold with the registers on both sides of a pin.
       The 4K lane's macros, about 0.25 ns early, stay within the same bound

Sizing
------

``IMAGE_COEF_WIDTH`` (package ``iqc_pkg``) sets the width of B, accepted from 10 to 14, and is chosen at
the first synthesis to come nearest 16,000 cells a lane. The lane synthesized to 9,887 cells at 10 bits,
10,463 at 12 and 11,006 at 14 (three macros included, before scan), so the width is 14. The lane is
smaller than the estimate because the products map to compact trees; no logic is added to reach a size.
The outlines are derived from the measured area at RTL freeze, with utilization counted as standard
cells (no fill) plus macros over the core, and the lane outlines left out at the top. At 56% the
lane's die is at most 1,176,000 um2 and the top's at most 5,484,000 um2, which are the die area goals
of both levels' limits. The cell figures below come from the routed layouts of release 2.0 (run 027),
spare groups included; release 1.5's are in brackets.

.. list-table::
   :header-rows: 1

   * - level
     - cells and macros
     - outline
     - utilization
   * - ``iqc_lane``
     - 201,447 (200,840) + 451,950 um2
     - 742.08 x 1,583.82 um, 1,175,321 um2
     - 55.9% (55.9%)
   * - ``maribo_iqc``
     - 279,125 (278,421) + 151,467 um2
     - 2,978.40 x 1,840.86 um, 5,482,817 um2 (1.618:1)
     - 55.9% (55.8%)

The top's shape follows from the lane's width. With both die area goals held, the top is about
sqrt(ratio x 5,484,000) um wide, so 1.65:1 needs lanes of about 749 um and 1.60:1 about 738 um. The
lane is its 685.49 um macros and the corridor beside them, 742.08 um, and the die area goal then leaves
417 rows. At the top, channel area counts against the die, so the channels are only as wide as the well
rules ask (3.36 um), and the band takes what is left: 68 rows (257.04 um) under four lane outlines. The
die is then 2,978.40 by 1,840.86 um, 1.618:1. A corridor sized to 60% of its tracks gave lanes of
758.4 um and a die of 1.69:1 (releases 1.0 and 1.1, run 012). The first band plan of 225 um, with 20 um
channels and lanes of 1,750 um, did not route above the middle 64x64 macro (run 009), and abutted lanes
broke the well rules at every lane boundary (run 012).

The 4K is sized from release 2.1's routed cells (run 030) with about 2% added for the wider index, the
taller lane's repeaters and its spare groups. A lane then holds about 206,000 um2 of cells beside
792,508 um2 of 1024x32 macros, and the top about 275,000 um2 of its own cells beside its 151,467 um2 of
64x64 macros. At 56% over the whole block, with the cores a little inside each die, four lanes and the
top's content give a die of at most 7,962,000 um2, the 4K top's die area goal. At 1.60:1 that is about
3,570 by 2,230 um. Four lanes of about 890 um and three channels of 3.36 um fill the width, and the
band of 257 um leaves lanes about 1,973 um tall, 1,756,000 um2 against the lane's goal of at most
1,760,000 um2. The lane's cells and macros, about 998,500 um2, then fill about 57% of its core, and the
top's own 426,500 um2 about 46.5% of the band. These are plans until the 4K's layouts measure them.

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a logic fix after tape-out can be made in the
metal and via masks alone, on base layers that stay as they are. A metal-only change adds no cell, so
the spares also carry what such a change may need to mend its own nets: a delay cell for a hold miss, a
buffer for a long wire, and a diode for an antenna violation.

Spares come in groups of 21 cells, 306.63 um2 by the kit's cell areas:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied to
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_buf_4``
     - 2
     - low
   * - ``sg13g2_nand2_1``
     - 2
     - low
   * - ``sg13g2_nor2_1``
     - 2
     - low
   * - ``sg13g2_a22oi_1`` (AOI22)
     - 1
     - low
   * - ``sg13g2_o21ai_1`` (OAI21)
     - 1
     - low (A1, A2), high (B1)
   * - ``sg13g2_mux2_1``
     - 1
     - high
   * - ``sg13g2_xor2_1``
     - 1
     - high
   * - ``sg13g2_dlygate4sd3_1`` (delay)
     - 1
     - high
   * - ``sg13g2_antennanp`` (diode)
     - 1
     - high
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 2
     - D, SCD and SCE low, RESET_B high
   * - ``sg13g2_tiehi``
     - 2
     -
   * - ``sg13g2_tielo``
     - 3
     -

Every input is tied through the group's own tie cells, and every gate output is left open. The kit's
fanout limit of 8 holds for a tie cell too, so the group's 34 inputs take five tie cells rather than one
of each kind. The cells are named ``spare_NN_ROLE`` (``spare_07_xor``, ``spare_07_flop0``), and their tie
nets ``spare_NN_tie_ROLE``.

The spare flops are clocked by ``clk`` from the start: they are sinks of the clock tree like every other
register, so each hangs on the nearest leaf and is balanced with the registers, and the leaves keep the
fanout limit. A later change then connects only data, scan and reset pins, never a clock net, and the
tree, its fanout and the 0.3 ns bound on insertion delay are untouched by it. The flops stay out of the
scan chains: the stitch scripts skip every ``spare_`` name, and the chains keep their lengths. Spare
gates and tie cells are kept from sizing, buffering and removal. The flops are kept that way only once
the clock tree stands, since the tree builder stops at a kept register.

The groups go in after detailed placement, each cell on the free sites nearest its group's point, so
no placed cell moves, and they stand firm from then on. The points follow from the spacing: every
standard cell should lie within about 200 um of a group's centre, measured along the routing
directions, and the layout check holds each level to 215 um.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - points
     - farthest cell (release 1.4)
   * - ``iqc_lane``
     - 15
     - a grid of 4 by 3 over the 742 by 712 um logic band (186 by 237 um, so 93 + 119 = 212 um at worst),
       and 3 along the north band between the B and spur macros (247 um apart, 124 + 80 um at worst)
     - 214.1 um
   * - ``maribo_iqc``
     - 14 (16 in releases 1.4 and 1.5)
     - one row at the middle height of the band, evenly spaced, then each moved to the middle of the
       cells nearest to it (see below)
     - 204.3 um (release 1.5: 208.7 um)

At the top an even row leaves the band's corners out of reach: a cell in its bottom or top row halfway
between two groups 186 um apart stands 93 + 128 um from both, and the trial at 8.138 ns had a clock
buffer there at 228 um (run 025). So each group's point starts in the row and moves to the middle of the
cells that are nearest to it, measured along the routing directions, until no point moves by a site.
In coordinates turned by 45 degrees (u = x + y, v = x - y) that distance is the larger of the two
differences, so the middle of the cells' box in u and v is the point that minimizes the farthest cell.
Release 2.0 has 14 groups at the top rather than 16, since the top needs their 613 um2 at 8.138 ns
(see Room for the spares).

The 4K places its groups by the same rule and the same spacing, so its group counts follow from its
taller lane and longer band and are set with its floorplan.

Room for the spares
~~~~~~~~~~~~~~~~~~~

The die area goals do not change, and utilization stays at 56% or under with the spares counted as
cells. Release 1.3's lane had 1,826 um2 of headroom (652,365 um2 of cells and macros over a core of
1,168,198 um2), against 4,600 um2 of spares, and the top 4,899 um2 against 4,906 um2. Two changes make
the room:

- Shared tie cells. Placement gives every tied pin a tie cell of its own (396 tie-high and 100 tie-low
  cells in release 1.3's lane). After detailed placement, ties of one kind whose pins lie within 40 um of
  each other are merged onto one cell, up to the fanout limit of 8, and the merged nets are kept from
  the later repairs that would split them again. That frees 400 cells (2,903 um2) in the lane and 336
  (2,439 um2) at the top.
- Area recovery in the lane's routed repair. The repair trades setup slack beyond its own margin for
  cell area, sizing down the cells that the earlier, more pessimistic repairs upsized off the critical
  paths. Its margin is 0.5 ns, so the lane keeps half a nanosecond of setup, since the lane's port
  paths set the budgets that the top is built to. With a margin of 0.05 ns it recovered about as much
  (1,018 against 905 um2) but left 0.16 ns of setup, and the slower reset tree behind ``rst_n``
  tightened the top's paths into the lanes.

The lane before and after, cells and macros over its core of 1,168,198 um2, with the setup slack at the
slow corner and the hold slack at the fast one:

.. list-table::
   :header-rows: 1

   * - lane
     - area
     - utilization
     - setup, hold
   * - release 1.3, no spares (sign-off, run 022)
     - 652,365 um2
     - 55.84%
     - \+0.944, +0.067 ns
   * - with the spares and shared ties, no area recovery (the flow's own figures, run 023)
     - 653,695 um2
     - 55.96%
     - \+0.96, +0.07 ns
   * - release 1.4, recovery down to 0.5 ns (sign-off, run 023)
     - 652,790 um2
     - 55.88%
     - \+0.432, +0.088 ns

The shared ties gave back 2,903 um2 and the recovery 905 um2, 3,808 um2 against the 4,600 um2 of
spares. At the top the ties gave back 2,439 um2 against 4,906 um2 of spares, and the top stands at
429,888 um2 (55.81%, from 55.36% in release 1.3).

At 8.138 ns the top needs more room than release 1.5 gave it. With its pins where release 1.5 has
them and 16 groups it came out at 281,020 um2 of cells (56.15%), against the 279,886 um2 that 56%
leaves beside its 151,467 um2 of macros at the locked die (run 026). Room came from mending three
repairs that spent area far beyond their gain (the routed electrical ECO now sizes cells alone, the
capture-mode ECO repairs the test bypass of ``rst_n`` against release 1.5's 8.68 ns bound again, and
the top's groups stand where they reach its cells) and then from two fewer groups, 613 um2. The
lane's routed repair now recovers area only down to the flow's 0.1 ns margin, which kept its setup at
+0.310 ns at sign-off, against release 1.4's +0.432 ns after a recovery down to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - level, release 2.0
     - cells and spares
     - utilization
     - farthest cell from a group
   * - ``iqc_lane``
     - 201,447 um2, spares 4,600 um2 of it
     - 55.93%
     - 211.2 um
   * - ``maribo_iqc``
     - 279,125 um2, spares 4,293 um2 of it
     - 55.90%
     - 204.3 um
