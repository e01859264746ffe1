Peccary-DVL plan
================

Peccary-DVL is the signal processor of a four-beam, deep-water Doppler
velocity log, built on IHP SG13G2 with a 115.2 MHz core clock. It takes
complex baseband from an external four-channel receiver, compresses each
beam's chirp echo with one of four Doppler-shifted replicas and forms two lag
products over 32 range gates per beam. A bottom tracker finds the bottom
echo, measures its Doppler, corrects the range offset that Doppler puts on a
chirp and picks the replica for the next pass. Results leave on an 8-bit
result port, and the host configures the chip over SPI.

The chip is one flat level, ``peccary``. Its top module ``peccary_chip``
holds the pad ring and the core ``peccary_core``. The core was planned at
32,000 cells and 12 SRAM macros, inside 72 pads. The first synthesis of the
full RTL gave 45,420 cells with one lane (run 6 of the run records), and the
sizes below are corrected to that count. At that size a hierarchy
would cost abstracts and budgets without saving run time, so none is planned.
The part serves 25 years in a sealed housing, and its supply grid is signed
off for electromigration at a 125 C junction.

The ports, registers, arithmetic and resets as you see them from outside are
specified in the Peccary-DVL interface specification. This plan refers to it
and does not repeat it. The cell count and the die size given here are
planned figures until the first synthesis. The measured figures will then
replace them here, with the name of the run that gave them.

Data flow
---------

The receiver sends one tagged 16-bit word per ``rx_clk`` period (3.84 MHz).
The tag gives the beam and whether the word is I or Q. Each beam receives
one complex sample every 240 core cycles (480 kSPS). The core pairs I and Q
into one 32-bit word and writes it into the beam's 512x32 ring, which always
holds the beam's last 512 samples. Each ring's write address runs on across
restarts, and a block's window starts at the address after its last sample,
so a block still loading when a ping restarts the sample count keeps its
window.

A block is 256 new samples of one beam. The block boundaries of the four
beams are staggered by 64 samples, so each beam owns a slot of 15,360 cycles,
one quarter of the 61,440 cycles in which a block arrives. The transform
engine starts on a beam's block as soon as it is complete. It cannot wait,
because new samples begin to overwrite the oldest half of the window 240
cycles later. The load reads that half first and stays ahead of them.

A block is processed in these steps:

1. The forward transform is a 512-point radix-2 decimation in frequency, in
   place, one butterfly per cycle. Its first stage reads the ring directly,
   two reads per butterfly.
2. Its last stage runs at half rate. Each output is written to the forward
   store and, multiplied by the selected replica, back into the banks as the
   input of pass 1.
3. The inverse transform is a decimation in time on the bit-reversed
   spectrum. Its output is in natural order, and no reordering sweep is
   needed.
4. The last inverse stage runs at half rate and is the readout. Butterfly k
   yields compressed sample 256 + k in time order. The sample goes straight
   to the lag-product lanes and the peak search and is written back to the
   banks. The overlap half (sample k) is dropped. The lanes multiply each
   sample by the conjugate of the samples L1 and L2 earlier and sum the
   products over gates of 8 samples. 32 gates tile the block.
5. During the readout the tracker keeps the peak magnitude and its index, and
   latches the L1 sum of the gate that holds the peak. After the last sample
   it takes the phase of that sum by CORDIC, scales it to Doppler, computes
   the range correction and picks the nearest of the four replica Doppler
   centres.
6. If another pass is due, the engine multiplies the forward store by the
   new replica while it runs the first inverse stage at half rate (two store
   reads per butterfly). It then completes the inverse transform and repeats
   steps 4 and 5. At most three passes run.
7. After the final pass the 256 samples are copied from the banks to the
   delay line together with their block exponent and replica number, and the
   result sender is told that the beam's frame is ready.

Partners inside the block are read from the banks on the spare port slots of
the last inverse stage. Lags shorter than the write-back latency are served
from registers that hold the most recent outputs. In each two-cycle step of
that stage a bank serves at most four accesses on its two ports: the
butterfly read, possibly the write-back, and up to two partner reads. Both
ports of a bank therefore read as well as write in this stage, and the step
is free of conflicts for any pair of lags. Partners in the previous block
come from the beam's delay line, which serves at most two reads per step.

The delay line is usable only when the beam's previous-block flag is set and
it holds the same replica as the running pass. Otherwise every previous-block
partner is zero, and a replica mismatch is reported in the frame flags.
Products are shifted right by the difference between their block exponent
and the larger of the two exponents, which keeps a louder previous block
from overflowing the sums. After ``rst_n``, either soft reset or a ping, every beam
waits for 512 new samples, and its previous-block flag is cleared when that
first block starts. The interface specification gives the exact rules in its
sections Blocks and Arithmetic.

The result store holds one frame per beam. When a beam's next block starts
while its previous frame is still being sent, the block is processed so that
the delay line and the tracker stay current, but it writes no results and
sends no frame. The dropped-frame counter counts it, and no frame on the port
is mixed from two blocks.

Schedule and cycle budget
-------------------------

One beam's advance, from the start of its block to the end of the copy into
the delay line, must take at most 14,000 cycles. The longest case is a block
with three passes.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step
     - Cycles
   * - Forward stage 1 with the ring load, half rate
     - 512
   * - Forward stages 2 to 8
     - 1,792
   * - Forward stage 9 at half rate, writing the forward store and the
       pass 1 products
     - 512
   * - Pipeline drain of 16 cycles after each of the 9 forward stages
     - 144
   * - Pass 1 inverse: stages 1 to 8, stage 9 with readout at half rate,
       drains
     - 2,704
   * - Pass 2 inverse: stage 1 with the replica multiply at half rate,
       stages 2 to 8, stage 9 with readout, drains
     - 2,960
   * - Pass 3 inverse, as pass 2
     - 2,960
   * - Two loops between passes, at most 64 each
     - 128
   * - Copy of the final samples to the delay line
     - 256
   * - Total
     - 11,968

The total leaves 2,032 cycles (15%) below the limit, and 3,392 cycles below
the beam's slot of 15,360. A receiver write to a ring takes the cycle from a
load read, which adds at most 3 cycles per block. The readout takes two
cycles per sample whatever the number of lanes.

The compression-to-gate loop runs from the last output of the last inverse
stage (sample 511, which is also the last readout sample) to the first
replica read of the next pass. It must take at most 64 cycles, and nothing
may stall it. The first plan used 33. The timing work on the placed design
split the CORDIC iteration into a shift cycle and an add cycle and added
pipeline stages to the tracker's multiplier and the lanes, so the loop now
measures 55 cycles in the workload run, which leaves 9 cycles of margin.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Loop step
     - Cycles
   * - Lane pipeline drain
     - 6
   * - Close of the last gate
     - 2
   * - CORDIC phase
     - 18
   * - Doppler scaling
     - 3
   * - Replica choice
     - 2
   * - Sequencer start of the next pass
     - 2
   * - Total
     - 33

The workload run (``+test=workload``) prints the longest advance of the run
as ``FIGURE beam_cycles`` and the longest loop as ``FIGURE loop_cycles``.

Each lane is a complex multiply-accumulate that takes one product per cycle.
With two lanes, as planned, each lane owns one lag. With one lane the two
lags of a sample share the two cycles of the step. A third lane would have no
operands, because the banks give two partner reads per step, so ``LANES``
takes 1 or 2. Both lie inside the accepted range of one to four. ``LANES`` is
set at the first synthesis to bring the core nearest 32,000 cells. No logic
is added or removed to reach a size.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``rx_if``
     - Receiver clock domain. Captures word, tag and valid, checks the tag
       sequence and hands each word to the core by a toggle handshake.
       Drives ``rx_ping`` and ``rx_blank``.
   * - ``sample_ring``
     - Pairs I and Q, writes the four rings and serves the transform's load.
   * - ``fft_engine``
     - Address generator, butterfly datapath with a two-stage complex
       multiplier, quarter-wave twiddle ROM, block floating point and the
       bank wrappers.
   * - ``replica_mult``
     - Reads the forward store and one replica, multiplies and writes the
       banks. Owns the SPI write path into the replica macros.
   * - ``lag_lanes``
     - ``LANES`` complex multiply-accumulate lanes with 36-bit sums, the
       delay-line wrappers and the exponent alignment of previous-block
       partners. A gate's sum is stored shifted right by 4 in 32 bits per
       part. Eight full-scale products cannot overflow it.
   * - ``bottom_tracker``
     - Peak search, latched bottom-gate product, CORDIC, Doppler, range
       correction and replica choice.
   * - ``result_tx``
     - Result store arbitration and the framed byte stream.
   * - ``spi_regs``
     - SPI slave in the ``spi_sck`` domain, synchronized bridge and the
       register file in the core domain.
   * - ``sequencer``
     - Beam slots, passes, the start of every step and the cycle figures.
   * - ``mbist``
     - March C- engine for all 12 SRAMs through their BIST ports, at speed,
       with a collar beside each macro group.

SRAMs, clock gates, clock muxes, synchronizers and the SPI logic's flop with
asynchronous set and reset sit behind wrapper modules, one module per file.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - 4 rings
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - One window per beam
   * - 2 banks
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - Transform working store
   * - 1 forward store
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - Forward spectrum of the current beam
   * - 2 replica stores
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Four replica spectra, two per macro in its upper and lower halves
   * - 2 delay lines
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - Beams 0 and 1 in the first, 2 and 3 in the second, 256 words each
   * - 1 result store
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - Beam x 32 gates x 2 lags, 32-bit I and Q sums

A transform point goes to the bank given by the parity of its 9 address bits,
at the row given by address bits 8 to 1. The two points of a radix-2
butterfly differ in one bit, so they always lie in different banks. Port A of
a bank reads and port B writes, except in the last inverse stage, where both
ports also read. The pipeline drains between stages, and a read cannot meet
the write of the same address. The macros' ``A_DLY`` and ``B_DLY`` pins are
tied high.

Read access at the slow corner is 5.3 ns for the banks and 6.4 ns for the
512-word macros. Against the 8.68 ns period this leaves 2.28 ns for the
output wire, setup, uncertainty and skew. For that reason every ``DOUT`` bit
is captured by a flop beside the pin edge with no logic in front of it.

Replica writes from SPI are accepted only while ``CTRL.RUN`` is 0 and the
engine is idle, and are otherwise rejected with ``STATUS.REPLICA_ERR``. An
SPI write therefore cannot meet a replica read of the engine. Memory BIST
clears every array, the replica stores included, and you must reload the
replicas after it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 24 26

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - Pad ``clk``, left slot 1 at the lower-left corner
     - 8.680 ns, 50 ns in scan shift
     - Core
   * - ``rx_clk``
     - Pad ``rx_clk``, forwarded by the receiver
     - 260.4 ns
     - Receiver capture, ``rx_ping``, ``rx_blank``
   * - ``spi_sck``
     - Pad ``spi_sck``
     - 50 ns or longer
     - SPI shift logic
   * - ``res_clk``
     - ``clk`` divided by 4, generated on the port ``res_clk``
     - 34.72 ns
     - Result port timing

The receiver and SPI clocks are asynchronous to the core. A receiver word
crosses by a toggle handshake and two-flop synchronizers, and is held for a
full ``rx_clk`` period (30 core cycles). SPI transactions cross by request
and acknowledge toggles. A read inserts one dummy byte so that the answer can
pass a synchronizer into the SPI domain before it is shifted out.

``rst_n`` is the chip reset. It is asserted asynchronously and released
through two-flop synchronizers in the ``clk`` and ``rx_clk`` domains. The SPI
clock runs only during a transfer, so the SPI logic has no reset synchronizer.
Its bit counter and shift register are reset asynchronously while the core's
synchronized reset is asserted or ``spi_cs_n`` is high, and leave reset when
``spi_cs_n`` falls with ``spi_sck`` idle. They are also held by a reset-hold
flop with asynchronous set and reset, which the chip reset sets and
``spi_cs_n`` high clears outside the chip reset. The shift logic therefore
leaves reset only at a fall of ``spi_cs_n`` after the release, and a
transfer that the chip reset cuts, or that opens inside it, runs to its end
in reset instead of being counted from its middle. The request toggle, the acknowledge
synchronizer and the held command, address and data are reset by the chip
reset alone. Raising ``spi_cs_n`` therefore cannot lose or repeat a write
whose request is still crossing to the core.

The core datapath and the receiver interface each have a soft reset in the
register file, and the register file and SPI bridge keep their state through
both. The receiver soft reset clears both halves of the receiver crossing,
and the core half leaves reset only after the receiver half has. No port
accepts a transfer while the logic behind it is in reset. The minimum length
of each reset and what it clears are given in the interface specification,
section Resets.

Modes
-----

Timing is signed off in three modes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - ``clk``
     - Setting
   * - ``func``
     - 115.2 MHz
     - ``test_mode`` and ``scan_en`` at 0. Normal operation.
   * - ``shift``
     - 20 MHz
     - ``test_mode`` at 1. Clock muxes put the receiver and SPI flops on
       ``clk``. ``scan_en`` is timed like ``scan_in``, 0 to 20 ns after
       ``clk`` at the pin, and forces the clock gates on while it is 1.
   * - ``bist``
     - 115.2 MHz
     - ``test_mode`` at 0. ``mbist`` drives the macros' BIST ports.

Full scan uses four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), stitched
by placement. No chain ends on the first stage of a synchronizer. Clock gates
are ``sg13g2_slgcp_1`` behind a wrapper.

``scan_en`` reaches every scan flop and clock gate through one buffer tree,
which ends well before the clock's insertion delay of about 3 ns. A tester
edge at 0 ns would then be captured by the same ``clk`` edge. A chain of
delay cells right after the ``scan_en`` pad delays every pin alike until
hold is met with a margin, which costs nothing, since the enable has over
20 ns of setup slack at 20 MHz.

BIST starts only while the core soft reset is held and no frame is being
sent, which blocks the receiver writes and the engine. Around every change of
a macro's ``BIST_EN``, ``mbist`` holds ``MEN`` and ``BIST_MEN`` low for one
cycle on each side, as the macro datasheet requires.

Pins and pad ring
-----------------

Each side has 18 pad slots, 72 in all. The slot of every signal port is
listed in the interface specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pads
     - Slots
     - Use
   * - 12 core supply
     - 3, 9, 16 of every side
     - VDD, VSS, VDD on the left and right sides, VSS, VDD, VSS on the
       bottom and top, six pads per rail
   * - 8 IO supply
     - 6, 12 of every side
     - IOVDD at slot 6, IOVSS at slot 12
   * - 13 left
     - the remaining 13
     - ``clk`` (slot 1), ``rst_n`` (slot 2) and 11 receiver ports
   * - 13 bottom
     - the remaining 13
     - 12 receiver ports and ``test_mode``
   * - 13 right
     - the remaining 13
     - ``scan_en`` (slot 1) and the 12 result ports, ``res_clk`` at slot 10
   * - 13 top
     - the remaining 13
     - SPI and ``irq`` on the left half, then the scan inputs and outputs

The receiver ports follow the corner from the ``clk`` pad, which keeps the
receiver capture next to the clock root. The result port takes the right side
next to the lane channel, and the flops that launch and capture it are
placed beside their pads. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The slot of the ``clk`` pad is kept from the
previous part's pin map.

Floorplan
---------

Core and die size
~~~~~~~~~~~~~~~~~

The core size follows from a starting utilization of 53%, counted as cells
and macros over the core area. Macro areas come from the kit's datasheets.

.. list-table::
   :header-rows: 1
   :widths: 40 24 8 28

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - 1P 512x32
     - 416.64 x 191.34
     - 7
     - 558,040
   * - 2P 256x32
     - 702.83 x 136.97
     - 2
     - 192,530
   * - 1P 512x64
     - 784.48 x 191.34
     - 2
     - 300,200
   * - 1P 256x64
     - 784.48 x 118.78
     - 1
     - 93,180
   * - Total
     -
     - 12
     - 1,144,000

The standard cells, with scan flops, clock tree and repair buffers, are
estimated at 0.70 mm2, an average of about 22 um2 for each of the 32,000
cells. This figure is an estimate until the first synthesis, and the core
and die sizes will be recomputed from the synthesized area. With 1.844 mm2
of cells and macros at 53%, the core needs 3.48 mm2, a square of 1,865 um.
The plan rounds it to 1,870 um, which gives 52.7%.

The synthesis of run 6 gave 45,420 cells with 6,251 flops and 0.702 mm2.
The floorplan stage sizes the core from that figure, allowing 15 um2 more
for each scan flop and 18% for the clock tree and repair buffers, and gets
1,984 um, so the core is 1,990 um square and the die 2,740 um square. The
pads then sit at a pitch of about 117 um. The macro arrangement itself fits
in 1,870 um, so the extra room goes to the lane channel and the upper left.

From the die edge inwards each side holds the 70 um bond pad, 70 um to the
seal ring, the 180 um deep pad cells, and about 55 um for the core power
ring, 375 um in all. The die is therefore 1,870 + 2 x 375 = 2,620 um square.
Between the 180 um corner cells a pad row is 2,620 - 2 x 140 - 2 x 180 =
1,980 um long, so the 18 pads of 80 um sit at a pitch of 110 um with 30 um
between neighbours.

Regions
~~~~~~~

The data flow runs from the receiver inputs at the lower-left corner through
the centre to the result outputs on the upper right. Each macro faces its pin
edge (the bottom edge in R0) toward the logic that uses it, and only R0 and
MX are used. Coordinates are in core um and approximate.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - Left column, x 40 to 457, y 40 to 1,124
     - Rings 0 and 1 as a facing pair (ring 0 MX, ring 1 R0, 120 um
       channel), rings 2 and 3 likewise. Ring write and load logic in the
       channels.
   * - Lower-left corner
     - Receiver capture and the reset synchronizers, next to the ``clk`` and
       receiver pads
   * - Bottom row, y 40 to 231
     - Replica store 1 (MX, x 497 to 1,281) and forward store (MX, x 1,321
       to 1,738), pins up
   * - Replica channel, y 231 to 371
     - Replica multiplier
   * - y 371 to 562, x 497 to 1,281
     - Replica store 0 (R0), pins down into the replica channel
   * - Spine, y 777 to 927
     - Butterfly datapath, twiddle ROM, block floating point. Bank 1 below
       (MX, y 640 to 777), bank 0 above (R0, y 927 to 1,064), both at x 497
       to 1,200.
   * - y 1,184 to 1,303, against the core's right edge
     - Result store (MX), pins up into the lane channel. The 120 um gap
       above bank 0 is a routing channel, because the SRAMs block Metal1 to
       Metal4 and the transform's nets cross above the bank (run 7).
   * - Lane channel, y 1,303 to the top band
     - Lanes, tracker, and the result sender near the result pads on the
       right edge
   * - Top band, 39 um below the core's top edge, against its right edge
     - Delay lines 0 and 1 (R0), pins down into the lane channel
   * - Top left
     - SPI bridge, register file and BIST sequencer, below the SPI pads

The rings sit in the left column because their writes come from the receiver
pads on the left and bottom edges, and their loads feed the spine through the
channels between the pairs. The banks face the spine from both sides, and a
butterfly reads both banks over the same short distance. The replica stores
face each other across the replica channel, where the multiplier reads the
forward store and a replica and writes the banks above it. The result store
and the delay lines face the lane channel from below and above, because the
lanes read the delay lines and write the result store, and the sender at the
right end of that channel drives the result pads.

Every macro has a 40 um halo, and facing pin edges stay at least 120 um
apart to leave room for the capture flops and the routing into each channel.
Soft blockages keep the placer from packing unrelated cells into the channel
mouths, where the buses leave each channel. The 40 um margin between the core
edge and the outer macros carries the pad signals to their logic.

Clocking
~~~~~~~~

The ``clk`` pad sits at the lower-left corner, far from the banks and replica
stores in mid-core, so the trunk is placed by hand. It runs from the pad to
a first branch point at the left end of the spine, about 1.4 mm of wire
away, and from there to branch points for the left column, the centre and
the upper right. Up to those branch points the trunk is at least twice the
minimum width of its layer (0.40 um on Metal2 to Metal5, whose minimum is
0.20 um), with double-cut vias. The tree builder works below the branch points, with a
fanout of at most 8, as the Liberty requires.

Each of the four clock gates (transform engine, replica multiplier and the
lag lane's two) stands at the centre of its own registers and has a
16-drive buffer of its own beside it, fed from the trunk, so its tree
starts level with the regions' trees and the trunk drives buffers only.
The tree builder spaces its buffers up to 400 um apart, which keeps the
gated trees to about six levels. It balances each tree on placement
estimates, so the ECO's first functional round reads the arrivals of the
routed extraction and delays the early subtrees at their heads towards the
latest sink. The router tapers the trunk's wide wires at the cell pins and
gives pin access one cut; the finishing stage widens those paths and
doubles those vias where the router's checker finds no new marker. At the
clock pad, whose Metal2 pin is 0.29 um wide inside an obstruction over the
whole pad cell, the router enters the pin on Metal2 at minimum width; the
finishing stage removes that stub and its via and runs the trunk's Metal3
path on, at the trunk's width, onto the pin's Metal3 shape at the pad's
edge, which lies 1.71 um clear of the pad's Metal3 obstruction. Elsewhere
within 1 um of a pad the trunk stays as routed.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Insertion delay from the pad, slow corner
     - ns
   * - Pad
     - 0.3
   * - Trunk to the first branch point
     - 0.8
   * - Trunk to the regional branch points
     - 0.6
   * - Local trees
     - 1.3
   * - Total, against the limit of 3.5 ns
     - 3.0

The budget leaves 0.5 ns. Skew must stay within 0.6 ns. The project's own
scripts measure the insertion delay, the skew and the trunk width.

Power grid
----------

The core grid joins the Metal1 rails through TopMetal1 straps (vertical) and
TopMetal2 straps (horizontal) across the whole core. Over each SRAM, Metal5
stripes cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
and join TopMetal1. Metal5 carries no strap within 20 um of a macro's pin
edge, so the channels keep their Metal5 tracks. A power ring on TopMetal1
and TopMetal2 joins the six pads of each rail at their fixed slots, and the
grid is fed only from those pads. Signals route on Metal1 to Metal5.

The peak power comes from the testbench's sustained workload run, a
bottom-track ping with three passes on every beam (``+test=workload``).
It is taken over one block period, the 61,440 cycles (533.3 us) that
sustained operation repeats, because the run as a whole is mostly idle.
The window starts on the receiver clock edge that captures the word
completing beam 0's second block, where the engine starts on that block,
and the bench prints it as ``FIGURE peak_from_ns 6209400``. It ends 61,440
cycles later, at ``FIGURE peak_to_ns 6742699``. In that window all four
beams' second blocks run their three passes and their frames are sent.
The ``[power]`` section of ``signoff/peccary.toml`` names the two lines.

The sign-off power check runs the workload on the final netlist with the
extracted parasitics, at the typical corner in func mode. The table gives
three windows of the same run on the same final database: the block
period and the replica loading phase from run 21, the whole run from
run 19.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Power (mW)
     - Clock (mW)
     - SRAMs (mW)
   * - Replica loading over SPI, engine idle (0 to 4,594.2 us)
     - 45.75
     - 22.14
     - 0.08
   * - Whole run (0 to 7,965.5 us)
     - 48.06
     - 23.03
     - 0.71
   * - Block period of sustained processing (6,209.4 to 6,742.7 us)
     - 70.33
     - 28.17
     - 6.64

Idle operation therefore costs about two thirds of the peak, most of it
in the clock tree and the registers. The block-period figure is the peak: 70.33 mW, of
which 24.21 mW is the registers, 5.71 mW the combinational logic, 5.60 mW
the pads and 0.016 mW leakage, and 1.25 times it is 87.91 mW. The SRAM
figures rest on the kit's abstract Liberty views, so they are estimates.
The hand-off's IR and EM reports (``make handoff``) give the figures below
by rail and layer.

IR drop
~~~~~~~

The specification allows a static drop of 2% per rail at 1.25 times the peak
power. Static drop scales linearly with current, so the same limit at the
workload's own power is 2% / 1.25 = 1.6% (19 mV of the nominal 1.20 V). The
sign-off run checks 1.6% at the workload power, and the project's own script
reports the drop at 1.25 times the peak. In a hierarchy the limit would be
shared between the levels, because their drops add. This design is one flat
level, and the whole 2% belongs to it.

In run 21, fed only at the six bond pads of each rail, the worst static
drop at the peak power was 3.61 mV (0.301%) on VDD, next to the clock
buffer ``clkbuf_0_clk_centre_net_regs`` at (1622, 1077) um, and 3.19 mV
(0.266%) on VSS at (1446, 1701) um. At 1.25 times the peak that is
0.376% and 0.332%, against the limit of 2%. Over the whole run the same
analysis gave 0.290% and 0.237% (run 19).

Electromigration
~~~~~~~~~~~~~~~~

The specification limits the current in supply wires and vias to 60% of the
technology LEF's DC limits at 1.25 times the peak current. The kit rates
those limits for 11 years at 105 C (SG13G2 Process Specification, section
2.15 and note A.v). The part must last 25 years at 125 C, and the rating is
moved to that condition with Black's equation:

.. math::

   \mathrm{MTTF} \propto J^{-n} \exp\left(\frac{E_a}{k T}\right)

The current exponent is n = 2, the common value (DoITPoMS, Electromigration,
section Avoiding electromigration problems). The metal is aluminium, whose
dominant transport is grain-boundary diffusion with an activation energy of
0.7 eV (Electromigration lecture notes, slides Black's Equation and
Activation Energies). With k = 8.617e-5 eV/K, the step from 378.15 K to
398.15 K shortens the lifetime by exp(-1.08) = 0.340. At the full limit the
lifetime at 125 C is therefore 11 x 0.340 = 3.74 years. Each fraction f of
the limit multiplies it by 1 / f^2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Share of the LEF limit
     - Lifetime at 125 C
   * - Kit rating (11 years at 105 C)
     - 100%
     - 3.74 years
   * - Specification's limit
     - 60%
     - 10.4 years
   * - Needed for 25 years
     - 38.7%
     - 25 years
   * - Design limit
     - 38%
     - 25.9 years

The specification's 60% covers only about 10 years at 125 C. The grid is
therefore designed to 38% of the LEF limits, and the project's EM check
fails above 38%, which is stricter than the specification's 60% and
includes it. The check reads the segment currents of the sign-off IR
analysis, scales them to 1.25 times the peak and reports the worst share of
each supply net against both figures. Because the 38% holds at 1.25 times
the peak, the workload's own current is held to 30.4% of the limit.

In run 21 the worst share at 1.25 times the peak was 31.96% of the LEF
limit, on a VDD Metal1 rail at (1655, 1077) um (VSS 31.39%, also on
Metal1). Every other layer stayed at 7.24% or less: the worst via layer
is at 2.06% and TopMetal1 at 7.19%. At 31.96% the lifetime on the basis
above is 3.74 / 0.3196^2 = 36.6 years at 125 C. Over the whole run the
worst share was 31.73% at the same segment (run 19). It moves little with
the workload, because that segment lies 9 um from the nearest via stack
beside the clock root buffer, whose current flows in every cycle whatever
the engine does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - LEF limit (mA/um)
     - Design limit, 38% (mA/um)
   * - Metal1
     - 1
     - 0.38
   * - Metal2 to Metal5
     - 2
     - 0.76
   * - TopMetal1
     - 15
     - 5.7
   * - TopMetal2
     - 16
     - 6.08

Every via layer is held to 38% of its LEF value in the same way.

Timing rules
------------

Setup is signed off at 115.2 MHz at the slow corner (1.08 V, 125 C), and hold
there and at the fast corner, with 5% OCV and an uncertainty of 0.26 ns for
setup and 50 ps for hold. The design follows these rules:

* A path crosses at most one macro boundary per cycle.
* SRAM outputs go straight into flops. SRAM inputs come from flops through
  at most one 2-input mux.
* Flight between regions (spine to forward store, replica channel to spine,
  banks to lanes) takes a full registered cycle, because those wires run 500
  to 700 um.
* The butterfly's complex multiplier has two pipeline stages, and the
  replica multiplier's four (products, pair sums, combined sum, rounding
  and saturation). The accumulators use a carry-select upper half. A CORDIC
  iteration takes two cycles, a variable shift and then an add, because
  the 35-bit shift and add in one cycle missed the period by 0.97 ns.
* Synthesis maps wide adders to parallel-prefix form, because the default
  map gives near-ripple adders of about 0.2 ns a bit at the slow corner.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
the uncertainty, must reach a worst slack of -0.43 ns (5% of the period) or
better before the RTL is frozen.

At the ports, the result data and ``res_valid`` and ``res_last`` change one
``clk`` period after ``res_clk`` rises. That leaves 34.72 - 8.68 = 26.0 ns
to the next rising edge against the 15 ns output delay. The matching
multicycle path between ``clk`` and ``res_clk`` is covered by a testbench
assertion. ``spi_miso`` is launched on the rising edge of ``spi_sck``, which
leaves 50 - 22 = 28 ns at 20 MHz. A falling-edge launch would leave 3 ns,
too little for the pad and the output delay.

Release 1.2
-----------

Release 1.2 (revision 0x9D03) is laid out afresh at the level ``peccary``
from RTL that contains release 1.1's frame check sequence, as the next
section describes it, and three corrections: the ring write addresses that
run on across restarts, replica stores accepted in core reset, and the SPI
logic's reset hold after the chip reset. ``scan_en`` is timed in shift mode,
and the flow delays it at its pad (see `Modes`_). ``make`` builds the
release, and ``signoff/peccary.toml`` signs it off.

The patch, scripts and configuration of ECO 1 (``eco/`` and
``signoff/peccary_eco1.toml``) are kept as the record of release 1.1 and are
outside the build and CI. They run at commit bc9f4c6, where ``make
signoff`` builds release 1.0.1 and then release 1.1 on its database.

Functional ECO 1: frame check sequence
--------------------------------------

Release 1.1 (revision 0x9D02) adds a CRC-16 to every result frame and
changes the ``ID`` value, as ``doc/interface.rst`` describes. It is made as
a functional ECO on the routed database of release 1.0.1, so the release's
RTL, flow and configuration stay as they are and ``make`` still rebuilds the
release's database byte for byte. The RTL, model and testbench change lies
in ``eco/peccary_eco1.patch``. ``make eco1-src`` applies it to a copy of the
sources in ``build/peccary_eco1/src``, and the level ``peccary_eco1`` is
signed off from ``signoff/peccary_eco1.toml`` with the release's locked
limits.

Patch
~~~~~

The trailer is launched by a path of its own. The payload's launch, the word
shift, the header shift and the store read see exactly the launches that
they saw in release 1.0.1, so their registers keep their next-state
functions, and only these registers take new fan-in cones:

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_result_tx.crc[15:0]``
     - New. Reset by ``rst_n`` alone, 0xFFFF at every frame start, updated
       on every payload launch.
   * - ``u_result_tx.byte_index[9:0]``
     - Also counts the two trailer launches.
   * - ``u_result_tx.res_data[7:0]``, ``res_valid``, ``res_last``
     - Carry the trailer bytes, with ``res_last`` on byte 529.
   * - ``u_spi_regs.read_data[1:0]``
     - ``ID`` reads 0x9D02.

Equivalence of the final netlist with the patched netlist, register by
register, confirms that no other register changed.

ECO stages
~~~~~~~~~~

Each stage is a script on the database of the one before, and ``make eco1``
runs them in order.

1. ``flow/synth.tcl`` synthesizes the patched RTL into
   ``build/peccary_eco1/synth.v``, which is the level's ``files.synth``.
2. ``eco/cones.py`` takes the fan-in cone of each changed register's data
   input from that netlist, back to registers, memories and pads (307
   cells, 163 boundary nets).
3. ``eco/functional.tcl`` reads the release's final database and its
   extraction. It creates the cone cells and the new registers, joins the
   changed registers' data inputs to their cones, and removes the gates
   left without a load. Each new cell starts at the mean place of the pins
   it joins, so the CRC logic lands at the result sender and the ``ID``
   change at the register file. A release net that the new cones load past
   the fanout limit of 8 gives its new loads buffers of their own. Every
   release cell is locked while the new cells are legalized, and slew,
   capacitance, fanout, setup and hold are repaired with every release cell
   and every net with a release pin held. The stage then routes the changed
   nets globally in incremental mode, with the clock trunk's wires dropped
   and routed afresh as in the release's ECO rounds.
4. ``eco/route.tcl`` routes in detail and repairs antennas.
5. ``flow/finish.tcl``, unchanged, draws the trunk's pin paths and the clock
   pad entry again and fills the rows, and ``flow/gds.py`` writes the GDS.

The new registers are scan flops on ``clk``, not on a gated clock, because
the sender runs on ``clk`` and a gate would stop the CRC during a frame.
Each joins the nearest leaf that already clocks the sender. That leaf
(``clkbuf_leaf_214_clk_upper_net_regs``) is at the fanout limit of 8, so two
buffers of the same cell beside it on the same parent net drive the 16 new
registers alone, eight each, and the parent's fanout goes from 5 to 7. No
clock pin of the release moves between leaves. The new registers take their
reset and scan enable from the nearest register of the sender and join the
chains that pass within 300 um of them, at each chain's nearest member:
chains 1 and 2 take five and chain 3 six, so chains 1 to 3 hold 1,568 flops
and chain 0 keeps 1,563.

Frozen figures
~~~~~~~~~~~~~~

The frozen check holds ports, pins, pin order, outline, placement and the
clock tree to release 1.0.1. Its exceptions are the 16 new registers, the
two new leaf buffers and the cells that the patch removes. The bounds on
added, removed and moved cells were set from the cone and from the
release's own ECO rounds before the first sign-off run of the level. The
bound on rerouted nets was set then too, at 800, and run 23 exceeded it
with 918. It is derived again below, and the first derivation is kept
beside it.

The release's rounds (runs 9 to 16), measured with the frozen check on each
pair of stage databases, rerouted 1.19 to 1.31 nets for every net whose pins
they changed, and 0.83 to 1.24 nets beyond those for every cell that they
added or resized. Those rounds legalized without locking the rest, so they
also moved 1.26 to 1.90 cells for every cell they added, and the nets of the
moved cells count among the changed nets there. Antenna diodes are not
counted as added cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 400
     - Cone 307, registers 16, leaf buffers 2, and 75 (a quarter of the
       cone) for the fanout buffers of release nets and the repair of new
       nets.
   * - ``cells_removed``
     - 150
     - The 117 cells of the release netlist's cones that feed only the
       changed registers, and a quarter more for their repair and hold
       buffers in the routed database.
   * - ``cells_moved``
     - 0
     - Every release cell is locked while the new cells are legalized.
   * - ``nets_rerouted``
     - 1,160
     - The nets whose pins the edit stage changes (586 in the final run:
       cone nets, boundary nets, cut scan links, clock leaves and buffered
       nets), the 5 trunk nets routed afresh, the 124 nets of the removed
       cells, which the check counts as rerouted, and 1.24 neighbours for
       each of the 357 added cells (443).

The first bound on rerouted nets, 800, was the 588 changed nets and the 5
trunk nets times 1.31. It left out the nets of the removed cells, and it
took the neighbour allowance per changed net, which in the release's rounds
also held the nets of the cells that legalization moved. Run 23 rerouted
918 nets: 589 with changed pins or new, 124 of removed cells and 205
neighbours, 190 of these within 30 um of a new cell. With the locked
placement, the neighbours follow the added cells and not the changed nets,
so the allowance is now taken per added cell.
