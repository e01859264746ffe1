Peccary-DVL interface specification
===================================

Peccary-DVL takes complex baseband from a four-channel receiver, compresses
each beam's chirp echo, forms two lag products over 32 range gates per beam,
tracks the bottom echo and sends one result frame per beam and block. This
document gives what you see at the ports and registers, and every rule that
a testbench needs to predict the result frames bit for bit. The arithmetic
is given in `Arithmetic`_ and is the same in the reference model
(``model/peccary_model.py``). The time bounds rest on the cycle counts of
release 1.2's RTL, with margin for pad and clock-tree delays.

Ports
-----

Every signal port has its own pad. Sides are counted as follows: the left
side upward, the bottom left to right, the right side upward and the top
left to right, 18 slots a side, numbered from 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side and slot
     - Clock
     - Function
   * - ``clk``
     - in
     - left 1
     - (clock)
     - Core clock, 115.2 MHz
   * - ``rst_n``
     - in
     - left 2
     - async
     - Chip reset, active low
   * - ``rx_clk``
     - in
     - left 4
     - (clock)
     - Receiver clock, 3.84 MHz, forwarded by the receiver
   * - ``rx_valid``
     - in
     - left 5
     - ``rx_clk``
     - Word valid
   * - ``rx_tag[0]``, ``[1]``, ``[2]``
     - in
     - left 7, 8, 10
     - ``rx_clk``
     - ``rx_tag[2:1]`` is the beam, ``rx_tag[0]`` is 1 for a Q word
   * - ``rx_data[0]`` to ``[5]``
     - in
     - left 11, 13, 14, 15, 17, 18
     - ``rx_clk``
     - Sample word, two's complement
   * - ``rx_data[6]`` to ``[15]``
     - in
     - bottom 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``rx_clk``
     - Sample word
   * - ``rx_ping``
     - out
     - bottom 15
     - ``rx_clk``
     - Transmit trigger, one ``rx_clk`` period
   * - ``rx_blank``
     - out
     - bottom 17
     - ``rx_clk``
     - Receiver blanking after a ping
   * - ``test_mode``
     - in
     - bottom 18
     - static
     - 0 in operation and memory BIST, 1 for scan
   * - ``scan_en``
     - in
     - right 1
     - ``clk``
     - Scan shift enable; 0 in operation and memory BIST, like
       ``test_mode``
   * - ``res_ready``
     - in
     - right 2
     - ``res_clk``
     - Host ready
   * - ``res_valid``
     - out
     - right 4
     - ``res_clk``
     - Byte valid
   * - ``res_last``
     - out
     - right 5
     - ``res_clk``
     - Last byte of a frame
   * - ``res_data[0]``, ``[1]``
     - out
     - right 7, 8
     - ``res_clk``
     - Result byte
   * - ``res_clk``
     - out
     - right 10
     - (clock)
     - ``clk`` divided by 4, 28.8 MHz
   * - ``res_data[2]`` to ``[7]``
     - out
     - right 11, 13, 14, 15, 17, 18
     - ``res_clk``
     - Result byte
   * - ``spi_sck``
     - in
     - top 1
     - (clock)
     - SPI clock, 20 MHz at most, idle low
   * - ``spi_cs_n``
     - in
     - top 2
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - top 4
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - top 5
     - ``spi_sck``
     - SPI data out
   * - ``irq``
     - out
     - top 7
     - async
     - Interrupt, active high level
   * - ``scan_in[0]`` to ``[3]``
     - in
     - top 8, 10, 11, 13
     - ``clk``
     - Scan chain inputs
   * - ``scan_out[0]`` to ``[3]``
     - out
     - top 14, 15, 17, 18
     - ``clk``
     - Scan chain outputs

Core supply pads stand at slots 3, 9 and 16 of every side: VDD, VSS, VDD on
the left and right sides, VSS, VDD, VSS on the bottom and top. IOVDD stands
at slot 6 and IOVSS at slot 12 of every side. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``.

Receiver port
-------------

The receiver sends one 16-bit word per ``rx_clk`` period. A word is taken at
a rising edge of ``rx_clk`` where ``rx_valid`` is 1. The tag orders the
words of one sample period as 0 to 7: beam 0 I, beam 0 Q, beam 1 I, and so
on to beam 3 Q. Each beam therefore receives one complex sample in eight
words, 480 kSPS at full rate.

Receiver clock
   ``rx_clk`` may stop at either level and start again in operation, as
   long as no period is shorter than 260.2 ns. While it stops, the receiver
   side holds its state: no word is taken, ``rx_ping`` and ``rx_blank`` keep
   their levels, and the last word taken reaches the core only after the
   next rising edge. A ping, the receiver side's release from ``rst_n`` or
   ``CTRL.RX_RESET``, and so the fall of ``STATUS.RX_IN_RESET``, wait for
   ``rx_clk``. A receiver reset set and cleared while ``rx_clk`` stops
   reaches the core side alone: the sample counts restart and a waiting
   ping is lost, and the receiver side keeps its tag sequence. Nothing else
   waits for ``rx_clk``.

Tag sequence
   The receiver interface expects tag 0 after reset and after tag 7, and
   otherwise the tag after the last one taken. A word with another tag is
   dropped, sets ``STATUS.TAG_ERR`` and counts in ``TAG_ERRORS``. Words are
   then dropped until a word with tag 0 arrives, which starts a new
   sequence. The word that breaks the sequence is dropped even if its tag
   is 0, and only that word counts. A beam's sample is written when its Q
   word is taken in sequence.

Sample word
   The sample is ``{I, Q}``, with I in bits 31 to 16. Beam b's samples are
   counted from 0 after each restart (see `Blocks`_). Each beam's ring is
   written at consecutive addresses modulo 512, which run on across
   restarts, so the ring always holds the beam's last 512 samples.

Ping
   Writing ``COMMAND.PING`` makes the chip drive ``rx_ping`` high for one
   ``rx_clk`` period. ``rx_blank`` rises in the same period and stays high
   for ``BLANK_LENGTH`` periods (no pulse when it is 0). The receiver sees
   ``rx_ping`` high at one rising edge of ``rx_clk``, and the words taken from
   the rising edge after that one on are the first of the new ping: the
   tag sequence and every beam's sample count restart there. ``rx_ping`` and
   ``rx_blank`` change just after a rising edge of ``rx_clk`` and are valid
   100 ns before the next one. Each ping starts ``rx_blank`` again with
   ``BLANK_LENGTH`` as it stands when the chip issues the ping (one core
   cycle after the write, or after the previous ping's handshake), so a
   value of 0 ends a running blank.

Blocks
------

A block is 256 new samples of one beam. Beam b's block is due when its
sample count c reaches a value with c >= 512 and c mod 256 = 64 b, so the
first blocks after a restart end at samples 512, 576, 640 and 704 of beams
0 to 3, and each beam then has one block every 256 samples (61,440 core
cycles). A due block is processed on the window of the 512 samples
c - 512 to c - 1.

A due block starts, or is skipped, at most 60 ns after the rising edge of
``rx_clk`` after the one that takes its last Q word, and ``STATUS.BUSY`` is
1 from its start to the end of its copy. A due block is skipped when
``CTRL.RUN`` is 0 or the engine is still busy with another beam. A skipped
block sets ``STATUS.SKIPPED``, counts in ``SKIPPED_BLOCKS`` and clears that
beam's previous-block flag. Every due block, processed or skipped, advances
the beam's block number (8 bits, 0 for the first block after a restart).

Processing of one block runs one to three passes.

1. The window is transformed (`Arithmetic`_) and the spectrum kept for the
   block.
2. Each pass multiplies the spectrum by one replica spectrum, transforms it
   back and gives 256 compressed samples y[0] to y[255] with one block
   exponent, in time order.
3. The lag products and the tracker run on every pass.
4. ``CTRL.TRACK`` and ``CTRL.PASSES`` are taken at the start of each block.
   In fixed mode (``CTRL.TRACK`` = 0) exactly ``CTRL.PASSES`` passes run (a
   value of 0 counts as 1). In tracking mode up to three passes run, and
   the passes stop as soon as the tracker's replica choice equals the
   replica of the pass just run.
5. The first pass of a block uses the beam's replica choice. After
   ``rst_n`` or a core reset the choice follows ``CTRL.INIT_REPLICA`` until
   the beam's first pass ends; a ping or a receiver reset keeps it. Each
   later pass uses the choice made by the pass before it. Every pass sets
   the beam's replica choice and last Doppler to its own values, so after
   the final pass they hold the final pass's values.
6. After the final pass the 256 samples, their block exponent and the
   replica number are copied to the beam's delay line, and the beam's
   previous-block flag is set. The frame is then ready.

The longest advance of one beam, from the block's start to the end of the
copy, is 14,000 core cycles or less. The compression-to-gate loop, from the
last compressed sample of a pass to the first replica read of the next, is
64 cycles or less and never stalls.

Restarts
   After ``rst_n``, the core soft reset, the receiver soft reset or a ping,
   every beam's sample count restarts at 0, so its first block waits for 512
   new samples. When that first block starts, the beam's previous-block flag
   is cleared, even if a block from before the restart finished later.

Previous-block partners
   A pass may use the delay line only when the previous-block flag is set
   and the delay line's replica equals the pass's replica. Otherwise every
   partner from the previous block is taken as zero.

Back-pressure
   The result store holds one frame per beam. A frame counts as sent once
   its last byte (``res_last``) is transferred, which from revision 0x9D02
   on is the second trailer byte. If a beam's previous frame has not been fully
   sent when its next block starts, that block is still processed, so its
   delay line and tracker stay current, but it writes nothing to the result
   store and sends no frame. ``STATUS.DROPPED`` is set and
   ``DROPPED_FRAMES`` counts it. A frame on the port is therefore never
   mixed from two blocks.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity). ``rshift_round(v, s)`` is ``v`` for
``s`` = 0, and ``(v + 2^(s-1)) >>> s`` otherwise. ``sat16`` clips to
-32768 and 32767. A complex value is stored in 32 bits, real part in bits
31 to 16.

Twiddles
   The table ``T[m] = round(32767 sin(pi m / 256))`` for m = 0 to 128 gives
   ``C(k)`` and ``S(k)`` for k = 0 to 255: for k <= 128, ``C(k) = T[128-k]``
   and ``S(k) = T[k]``. For k > 128, ``C(k) = -T[k-128]`` and
   ``S(k) = T[256-k]``. Rounding is half away from zero.

Twiddle product
   ``b w`` with ``w = wr + j wi`` is
   ``re = (br wr - bi wi + 2^14) >>> 15`` and
   ``im = (br wi + bi wr + 2^14) >>> 15``, without saturation.

Block floating point
   Every stage's inputs are scaled by ``rshift_round(x, sh)`` on both parts.
   The first stage of each transform uses sh = 2. Each later stage takes sh
   from the largest part magnitude M among all outputs of the stage before
   it: 2 if M >= 16384, 1 if M >= 8192, 0 otherwise. A transform's exponent
   is the sum of its nine shifts.

Forward transform
   Decimation in frequency on x[p] = window sample p, in place, nine stages
   s = 0 to 8 with span h = 256 >> s. For every group start g and j = 0 to
   h - 1, with a = x[g + j] and b = x[g + j + h] after scaling:
   x[g + j] = a + b and x[g + j + h] = (a - b) w, with ``w = C(k) - j S(k)``
   and k = j << s. The result X[p] is the spectrum in bit-reversed order
   (position p holds frequency bitrev9(p)), with exponent ``e_f``.

Replica multiply
   ``Y[p] = sat16 on both parts of ((X[p] H[p] + 2^14) >>> 15)``, where
   H[p] is the pass's replica word at replica address p. The host therefore
   writes frequency k of a replica at address bitrev9(k).

Inverse transform
   Decimation in time on Y, nine stages t = 0 to 8 with span h = 1 << t. For
   every group start g and j = 0 to h - 1, with a = z[g + j] and
   b = z[g + j + h] after scaling and ``w = C(k) + j S(k)``, k = j << (8 - t):
   z[g + j] = a + b w and z[g + j + h] = a - b w. The output is in natural
   order. Samples 256 to 511 are the compressed samples y[0] to y[255].
   Their block exponent is ``E = e_f + e_i``, with ``e_i`` the inverse
   transform's exponent.

Lag products
   ``L1`` and ``L2`` are the registers ``LAG1`` and ``LAG2`` (1 to 255; 0
   counts as 1), taken at the start of each block, so a write during a block
   acts from the next one. For sample n and lag L the partner is y[n - L] of the same
   pass when n >= L. Otherwise it is the delay line's sample 256 + n - L,
   with exponent ``E_p``, or zero (see `Blocks`_). The product is
   ``y[n] conj(partner)``: ``re = yr pr + yi pi`` and
   ``im = yi pr - yr pi``. With ``E_max`` = max(E, E_p) when the delay line
   is usable and E otherwise, each product is shifted ``>>>`` by
   ``E_max - E`` for a partner in the pass and by ``E_max - E_p`` for one
   from the delay line. Gate g (0 to 31) sums the shifted products of
   samples 8g to 8g + 7 in 36 bits and stores the sum ``>>> 4`` in 32 bits
   per part. The frame's lag exponent is ``E + E_max``.

Tracker
   Each sample's magnitude is ``|yr| + |yi|``. The peak is the first sample
   of largest magnitude (index 0 and magnitude 0 if all are zero). The
   bottom gate is the peak's gate, and its stored L1 sum (I, Q) gives the
   phase. If every L1 partner of the bottom gate lies in the previous block
   (8g + 7 < L1) and the delay line is not usable, the gate has no partners:
   the phase is 0, the Doppler stays the beam's last Doppler, the replica
   choice stays the pass's replica and ``FLAG_NO_PARTNER`` is set.

Phase
   A CORDIC in vectoring mode on (x, y) = the stored L1 sum (I, Q), signed
   35-bit x and y and a 17-bit angle z in units of pi / 32768. If x < 0,
   x and y are negated and z starts at 32768 when the original y >= 0, else
   at -32768; otherwise z starts at 0. Then for i = 0 to 15: if y >= 0,
   x += y >>> i, y -= x >>> i (old x), z += A[i]; else x -= y >>> i,
   y += x >>> i, z -= A[i]. A = 8192, 4836, 2555, 1297, 651, 326, 163, 81,
   41, 20, 10, 5, 3, 1, 1, 0. The phase is z taken modulo 65536 as a signed
   16-bit value.

Doppler, range and replica choice
   ``D = sat16((phase * DOPPLER_SCALE) >>> 15)``, with ``DOPPLER_SCALE``
   unsigned. The range correction is
   ``R = (D * RANGE_COEF) >>> 16`` (signed), and the corrected bottom range
   in sixteenths of a sample is ``sat16(16 * peak - R)``. The replica choice
   is the i of the ``REPLICA_DOPPLER`` register nearest to D (smallest
   ``|D - REPLICA_DOPPLER[i]|``, the lower i on a tie).
   ``DOPPLER_SCALE``, ``RANGE_COEF`` and ``REPLICA_DOPPLER0`` to ``3`` are
   read by each pass's tracker as it runs, so a write during a block acts
   from a later pass of it, or on part of the pass whose tracker is
   running. Write them while ``STATUS.BUSY`` is 0 to change them between
   blocks.

SPI port
--------

SPI is mode 0: ``spi_sck`` idles low, and ``spi_mosi`` is sampled on its
rising edge. ``spi_miso`` changes just after a rising edge, so you sample it
on the next rising edge. Each transfer, framed by ``spi_cs_n`` low, carries
one register access, most significant bit first:

* Write: a command byte (bit 7 = 0, bits 6 to 0 the address), then the data
  byte 15 to 8 and the data byte 7 to 0. The write takes effect once, 26 to
  50 ns after the 24th rising edge (the write's effect in this document).
* Read: a command byte (bit 7 = 1), one dummy byte, then the 16 data bits,
  which you sample on rising edges 17 to 32. The register is read between
  edges 8 and 16. ``spi_miso`` is 0 outside the data bits.

A transfer cut short before the 24th edge of a write writes nothing. Edges
beyond the 24th of a write or the 32nd of a read are ignored. Keep
``spi_cs_n`` high for at least 100 ns between transfers, and let at least
200 ns pass from the release of ``rst_n`` to the first fall of
``spi_cs_n``. ``spi_cs_n`` high resets only the bit counter and shift
register of the SPI logic. A transfer during the chip reset is ignored to
its end, even if ``rst_n`` is released before ``spi_cs_n`` rises.

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes.
The write-only registers ``COMMAND`` and ``REPLICA_DATA_LO`` read 0. Fields
not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x9D01, 0x9D02 or 0x9D03
     - Chip revision (see `Revisions`_)
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``RUN``, bit 1 ``TRACK``, bits 3:2 ``PASSES``, bit 4
       ``CORE_RESET``, bit 5 ``RX_RESET``, bits 7:6 ``INIT_REPLICA``
   * - 0x02
     - ``COMMAND``
     - W
     - 0
     - bit 0 ``PING``, bit 1 ``BIST_START``, bit 2 ``CLEAR_COUNTS``;
       each acts once per write of a 1
   * - 0x03
     - ``STATUS``
     - R, W1C
     - 0x0000
     - See below
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - One bit per sticky ``STATUS`` bit, at the same position
   * - 0x05
     - ``LAG1``
     - RW
     - 0x0010
     - bits 7:0
   * - 0x06
     - ``LAG2``
     - RW
     - 0x0020
     - bits 7:0
   * - 0x07
     - ``DOPPLER_SCALE``
     - RW
     - 0x4000
     - Unsigned
   * - 0x08
     - ``RANGE_COEF``
     - RW
     - 0x0000
     - Signed
   * - 0x09 to 0x0C
     - ``REPLICA_DOPPLER0`` to ``3``
     - RW
     - 0x0000
     - Signed Doppler centre of each replica
   * - 0x0D
     - ``BLANK_LENGTH``
     - RW
     - 0x0010
     - ``rx_clk`` periods of ``rx_blank`` after a ping
   * - 0x10
     - ``REPLICA_ADDR``
     - RW
     - 0x0000
     - bits 10:9 replica, bits 8:0 address
   * - 0x11
     - ``REPLICA_DATA_HI``
     - RW
     - 0x0000
     - Real part of the next replica word
   * - 0x12
     - ``REPLICA_DATA_LO``
     - W
     - 0
     - Imaginary part; the write stores the word
   * - 0x18
     - ``TAG_ERRORS``
     - R
     - 0
     - Counter
   * - 0x19
     - ``SKIPPED_BLOCKS``
     - R
     - 0
     - Counter
   * - 0x1A
     - ``DROPPED_FRAMES``
     - R
     - 0
     - Counter
   * - 0x1B
     - ``SENT_FRAMES``
     - R
     - 0
     - Counter
   * - 0x1C
     - ``BIST_FAIL_MAP``
     - R
     - 0
     - One bit per macro (see `Memory BIST`_)
   * - 0x20 to 0x23
     - ``BEAM_STATE0`` to ``3``
     - R
     - 0
     - bits 1:0 replica choice, bit 2 previous-block flag
   * - 0x24 to 0x27
     - ``BEAM_DOPPLER0`` to ``3``
     - R
     - 0
     - Last Doppler of the beam
   * - 0x28
     - ``MAX_BEAM_CYCLES``
     - R
     - 0
     - Longest beam advance, from a block's start to the end of its copy
   * - 0x29
     - ``MAX_LOOP_CYCLES``
     - R
     - 0
     - Longest compression-to-gate loop, from the last compressed sample of
       a pass to the first replica read of the next

Counters are 16 bits, stop at 0xFFFF and clear on ``COMMAND.CLEAR_COUNTS``,
as do ``MAX_BEAM_CYCLES`` and ``MAX_LOOP_CYCLES``, which hold the largest
value seen.

``STATUS`` bits: 0 ``BUSY`` (engine active), 1 ``BIST_BUSY``, 2
``BIST_DONE``, 3 ``BIST_FAIL``, 4 ``TAG_ERR``, 5 ``REPLICA_ERR``, 6
``SKIPPED``, 7 ``DROPPED``, 8 ``BIST_REJECT``, 9 ``FRAME_SENT``, 12
``CORE_IN_RESET``, 13 ``RX_IN_RESET``. Bits 2 to 9 are sticky and clear
when written with 1. ``irq`` is 1 while any sticky bit is set whose
``IRQ_ENABLE`` bit is set, and follows a change within 1 us.

A ``STATUS`` bit or counter follows its cause within these bounds:

* a write (``REPLICA_ERR``, ``BIST_REJECT``, ``BIST_BUSY``,
  ``CORE_IN_RESET``, ``RX_IN_RESET`` rising, the counters' clear by
  ``COMMAND.CLEAR_COUNTS``): 70 ns after its 24th rising edge;
* a word or a block (``TAG_ERR``, ``SKIPPED``, ``DROPPED`` and their
  counters): 80 ns after the rising edge of ``rx_clk`` after the one that
  takes the word or the block's last Q word;
* a frame's last byte (``FRAME_SENT``, ``SENT_FRAMES``): 26 ns after the
  rising edge of ``res_clk`` that transfers it;
* ``BUSY``, ``BIST_DONE``, ``BIST_FAIL`` and ``RX_IN_RESET`` falling: see
  `Blocks`_, `Memory BIST`_ and `Resets`_.

Replica loading
   Write ``REPLICA_ADDR`` once, then for each word ``REPLICA_DATA_HI`` and
   ``REPLICA_DATA_LO``. The ``REPLICA_DATA_LO`` write stores the word and
   increments ``REPLICA_ADDR`` (bits 10:0, wrapping). The store is accepted
   only while ``CTRL.RUN`` is 0 and ``STATUS.BUSY`` is 0, which includes the
   time in core reset outside memory BIST. Otherwise nothing is stored, the
   address stays and ``STATUS.REPLICA_ERR`` is set. Replicas
   cannot be read back. Replicas 0 and 1 share the first replica macro,
   2 and 3 the second.

Revisions
---------

The chip exists in three revisions, and you tell them apart by reading
``ID``. Release 1.1 was made from the release 1.0.1 layout by a functional
ECO. It adds a two-byte trailer with a frame check sequence to every result
frame, and otherwise differs from release 1.0.1 only in the ``ID`` value.
The header, the gate sums, their order and the flow control of the result
port are the same in all three. A revision is named by its ``ID`` value in
the rest of this document.

Release 1.2 (0x9D03) has the frame of release 1.1 and behaves as this
document describes. Release 1.2.1 differs from release 1.2 only in the fill
shapes of its layout: it reads 0x9D03 and behaves in the same way. Revisions 0x9D01 and 0x9D02 differ from it in three
cases, which a host of those revisions must avoid:

* A ping or a receiver reset that restarts the sample count shortly after
  a block becomes due can put the first samples after the restart into
  that block's window.
* Replica words written while ``CTRL.CORE_RESET`` is set are acknowledged
  but not stored. Reload the replicas after clearing ``CORE_RESET``.
* A transfer that ``rst_n`` cuts can be decoded from its middle after the
  release. Raise ``spi_cs_n`` before you release ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Frame bytes
     - Byte with ``res_last``
     - Trailer
   * - Release 1.0.1
     - 0x9D01
     - 528
     - 527
     - None
   * - Release 1.1
     - 0x9D02
     - 530
     - 529
     - CRC-16 of bytes 0 to 527 in bytes 528 and 529
   * - Release 1.2
     - 0x9D03
     - 530
     - 529
     - CRC-16 of bytes 0 to 527 in bytes 528 and 529

A host must read ``ID`` before it takes frames and then expect the frame
length of that revision.

Result port
-----------

``res_clk`` is ``clk`` divided by 4, high for two ``clk`` periods, and runs
while ``rst_n`` is released. A byte is transferred at a rising edge of
``res_clk`` where ``res_valid`` and ``res_ready`` are both 1.
``res_data``, ``res_valid`` and ``res_last`` change one ``clk`` period after
a rising edge of ``res_clk``, so the host sees them at least 15 ns before
the next rising edge. ``res_ready`` may change from a rising edge of
``res_clk`` on and must be valid 15 ns after it; the chip samples it at the
next rising edge.

Frames are sent whole, in the order in which they became ready, and never
interleave. A frame that becomes ready while no other frame waits or is
being sent has its first byte valid at the second or third rising edge of
``res_clk`` after the end of its copy (``res_valid`` rises within 7 core
cycles). A frame contains a 16-byte header and 512 bytes of gate sums. In
revision 0x9D01 the frame ends there, at byte 527. From revision 0x9D02 on two
trailer bytes follow, so the frame is 530 bytes and ends at byte 529.
Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - 0xA5
   * - 1
     - Flags: bits 1:0 beam, bit 2 ``FLAG_PREVIOUS`` (the final pass used
       the delay line), bit 3 ``FLAG_MISMATCH`` (the delay line was valid
       but held another replica), bit 4 ``FLAG_TRACK`` (tracking mode),
       bit 5 ``FLAG_NO_PARTNER``
   * - 2
     - Block number of the beam
   * - 3
     - bits 1:0 passes run, bits 3:2 replica of the final pass, bits 5:4
       replica choice after it
   * - 4
     - Block exponent E of the final pass
   * - 5
     - Lag exponent
   * - 6
     - Peak index
   * - 7
     - ``LAG1`` as used (1 when ``LAG1`` is 0)
   * - 8, 9
     - Peak magnitude, clipped to 65535
   * - 10, 11
     - Phase
   * - 12, 13
     - Doppler D
   * - 14, 15
     - Corrected bottom range
   * - 16 to 527
     - For gate 0 to 31: lag 1 I, lag 1 Q, lag 2 I, lag 2 Q, 4 bytes each
   * - 528
     - From revision 0x9D02 on: frame CRC, bits 15 to 8
   * - 529
     - From revision 0x9D02 on: frame CRC, bits 7 to 0

Frame CRC
   The trailer from revision 0x9D02 on is a CRC-16 over bytes 0 to 527 with the
   polynomial 0x1021 and the initial value 0xFFFF. Each byte enters most
   significant bit first, and the result is neither reflected nor XORed at
   the end (the CRC-16/CCITT-FALSE form). The CRC of the ASCII string
   ``123456789`` is 0x29B1. The CRC register is loaded with 0xFFFF as every
   frame starts, so a trailer covers its own frame only.

Frame time
   The port moves at most one byte per ``res_clk`` period (28.8 Mbyte/s).
   A frame therefore occupies the port for at least 528 periods (2,112
   ``clk`` cycles, 18.33 us) in revision 0x9D01 and 530 periods (2,120
   cycles, 18.40 us) from 0x9D02 on. At the full sample rate every beam has
   1,875 blocks a second, so the chip sends at most 7,500 frames a second,
   3.960 Mbyte/s in 0x9D01 and 3.975 Mbyte/s from 0x9D02 on.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What keeps its state
   * - ``rst_n`` low
     - 100 ns
     - Everything, asserted asynchronously; released through two-flop
       synchronizers in the ``clk`` and ``rx_clk`` domains. The receiver
       port takes its first word at the fourth rising edge of ``rx_clk``
       after the release, and ``STATUS.RX_IN_RESET`` falls at most 50 ns
       after the fifth. The SPI logic stays in reset until ``spi_cs_n`` has
       been high after the release and falls.
     - Memory contents
   * - ``CTRL.CORE_RESET``
     - one register write; clear it with a second write
     - Sample rings' write logic, transform engine, lanes, tracker,
       sequencer, beam replica choices (see `Blocks`_), last Doppler
       (to 0), previous-block flags, frames not yet started
     - Register file, SPI logic, receiver interface, a frame already being
       sent (it completes), the frame CRC register, memory contents
   * - ``CTRL.RX_RESET``
     - one register write; clear it with a second write
     - Both halves of the receiver crossing and the ping logic. The core
       half leaves reset only after the ``rx_clk`` half has:
       ``STATUS.RX_IN_RESET`` falls at most 50 ns after the third rising
       edge of ``rx_clk`` after the clearing write's effect.
     - Everything else

Edges of ``rx_clk`` are counted after the release of ``rst_n`` or a write's
effect, and one that comes within 10 ns of it may or may not count. While the
receiver side is in reset no word is taken. While the core is in reset no
frame starts, and ``res_valid`` falls after the frame in flight.
A restart (see `Blocks`_) follows the end of every reset.

Words across a reset
   A sample counts from the rising edge of ``rx_clk`` after the one that
   takes its Q word. From a write that sets ``CTRL.CORE_RESET`` or
   ``CTRL.RX_RESET``, or clears ``CORE_RESET``, the samples counted more
   than 10 ns before the write's 24th rising edge fall before it, and those
   counted more than 50 ns after it fall after it. One counted in between
   may fall on either side. The core drops the samples that fall inside
   either reset, and the tag errors that fall inside ``RX_RESET``. During
   ``CORE_RESET`` the receiver port goes on taking words and counting tag
   errors, and the core's reset lasts until the end of a BIST run if that is
   later. After ``CTRL.RX_RESET`` is cleared the receiver port takes words
   again from the second rising edge of ``rx_clk`` after the write's effect.
   The first word after ``rst_n`` or ``RX_RESET`` should carry tag 0: a word
   with another tag is dropped, and whether it sets ``TAG_ERR`` and counts
   is free. Each beam's first sample kept after a reset is its sample 0.

From revision 0x9D02 on the frame CRC register is reset by ``rst_n`` alone. A
frame that completes during a core soft reset therefore ends with the
correct trailer over its own bytes, and the next frame's CRC starts again
from 0xFFFF. A frame in flight when ``rst_n`` falls is abandoned in both
revisions and never reaches its last byte, so you must discard it.

Memory BIST
-----------

``COMMAND.BIST_START`` runs March C- on all twelve SRAMs at once, at the
core clock. It is accepted only while ``CTRL.CORE_RESET`` is set, no frame
is being sent and no run is in progress. Otherwise it is ignored, a run in
progress goes on, and ``STATUS.BIST_REJECT`` is set. ``STATUS.BIST_BUSY``
is set while it runs. At the end ``BIST_DONE`` is set, ``BIST_FAIL`` if any macro failed, and
``BIST_FAIL_MAP`` gives the failing macros: bits 0 to 3 rings 0 to 3, 4 and
5 banks 0 and 1, 6 the forward store, 7 and 8 replica stores 0 and 1, 9 and
10 delay lines 0 and 1, 11 the result store. The two-port banks are tested
through port A and then read once through port B. BIST leaves every array
cleared, so you must reload the replicas after it. A run keeps
``BIST_BUSY`` at 1 for 5,129 core cycles, and ``BIST_DONE`` is set 5,131
core cycles (44.54 us) after the write's effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Receiver write to a ring during the transform's load
     - The write takes the cycle, and the load read waits one cycle. Both
       complete, and the load is never overtaken (it reads the oldest half
       first). This holds across a restart, since the ring addresses run on.
   * - Replica write while processing runs
     - Rejected, ``STATUS.REPLICA_ERR`` set (see `Registers`_)
   * - Result store: lanes writing one beam while the sender reads another
     - Both proceed; the sender has priority and a lane write waits at most
       one cycle. A beam is never written while its frame is being sent
       (see `Blocks`_).
   * - Two frames ready at once
     - Sent in order of readiness, lower beam first when ready in the same
       cycle
   * - ``COMMAND.BIST_START`` during traffic or a BIST run
     - Ignored, ``STATUS.BIST_REJECT`` set; a run in progress goes on
   * - ``CTRL.CORE_RESET`` cleared while memory BIST runs
     - The datapath stays in reset until the run ends, and
       ``STATUS.CORE_IN_RESET`` stays set until then
   * - Replica write while memory BIST runs
     - Rejected, ``STATUS.REPLICA_ERR`` set
   * - Replica write while ``CTRL.CORE_RESET`` is set, outside memory BIST
     - Stored, also in the first cycle after the BIST's end
   * - ``COMMAND.PING`` while a ping is pending
     - The second ping is merged with the first
   * - ``COMMAND.PING`` while ``STATUS.RX_IN_RESET`` is 1
     - Lost, no ping is sent
   * - Soft reset during a block or a frame
     - See `Resets`_
   * - SPI transfer cut short
     - A write writes nothing, a read has no effect
   * - SPI transfer cut by ``rst_n``
     - Ignored to its end. The SPI logic counts edges again only after
       ``spi_cs_n`` has been high, so ``spi_miso`` stays 0 until then
   * - SPI write and a hardware update of the same register
     - ``STATUS`` sticky bits: a set in the same cycle as a clear wins.
       Counters: a clear wins.
