Peccary-DVL design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R9
come from that review. Rows S1 to S6 come from a second review of the plan
after those fixes, and rows T1 to T8 from the implementation runs. Rows E1
to E5 come from the review of functional ECO 1 (release 1.1) before it was
made, and rows E6 to E8 from making it. Each row
gives the failing case, its severity, the fix that the plan or the interface
specification now carries, and the test or run that covers it. Tests are
named by their testbench run (``+test=NAME``).

Every testbench run named below passes on the current RTL (``signoff run
signoff/peccary.toml --record``, run 28: bench 12 of 12 items, coverage
99.0% of lines and 98.6% of branches). The four-state
reset simulation (``make xcheck``) passes on the RTL, and the netlist memory
BIST simulation (``make bist-sim``) and the scan shift simulation (``make
scan-sim``) pass on the final netlist of runs 16 to 22. Gate-level
simulation from random and all-ones starts, DRC of the GDS, LVS and the EM
check run in the sign-off runs of the routed chip (runs 8 to 22,
``runs/index.rst``). Runs 19 to 22 gave SIGNOFF PASS with every own check
passing, and run 22 is release 1.0.1. Run 28, release 1.2, passes every
check but the mutant bar, and every own check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The compression-to-gate loop was counted from the last readout sample
       instead of the last inverse-transform sample. With a separate readout
       it took 16 + 512 + 33 = 561 cycles against 64, while the figure would
       have shown 33.
     - high
     - The readout is the last inverse stage, run at half rate, and yields
       the new samples in time order straight to the lanes. The loop is
       counted from that stage's last output. The beam budget falls to
       11,968 cycles.
     - ``+test=workload``, ``FIGURE loop_cycles`` with an assertion that it
       is 64 or less
   * - R2
     - Three bank reads per sample on two read ports took three cycles when
       all three shared a bank (126 of 256 samples for L1 = 3, L2 = 6), and
       lanes 3 and 4 could never be fed.
     - medium
     - Both bank ports read and write in the last inverse stage, so a
       two-cycle step has at most four accesses per bank. Short lags use a
       bypass of recent outputs. ``LANES`` takes 1 or 2.
     - ``+test=datapath`` with L1 = 1, with L1 = 3 and L2 = 6, and with
       L2 = 255, each against the reference model
   * - R3
     - The SPI reset was released by a synchronizer clocked by ``spi_sck``,
       which runs only during a transfer. The first transfer after
       ``rst_n`` lost two command bits and wrote to wrong addresses.
     - high
     - The SPI shift logic is reset asynchronously by the core's synchronized
       reset or by ``spi_cs_n`` high, and leaves reset when ``spi_cs_n``
       falls. The minimum time from ``rst_n`` release to the first fall of
       ``spi_cs_n`` is specified.
     - ``+test=spi``, ``+test=resets``
   * - R4
     - Holding ``res_ready`` low for more than about 52,000 cycles let the
       next block overwrite a frame still being sent, which then ended as a
       normal frame mixed from two blocks.
     - high
     - A block whose beam has an unsent frame is processed, but writes no
       results and sends no frame. The dropped-frame counter counts it.
     - ``+test=backpressure``
   * - R5
     - BIST could start while the receiver and the engine used the macros.
       The macro datasheet forbids any access one cycle either side of a ``BIST_EN``
       change, and March C- also clears the replica stores.
     - medium
     - BIST starts only while the core soft reset is held and receiver
       writes are blocked. ``mbist`` holds ``MEN`` and ``BIST_MEN`` low
       around every ``BIST_EN`` edge. The specification states that the
       replicas must be reloaded after BIST.
     - ``+test=backpressure`` (BIST during traffic, then under the core
       soft reset, then reloaded replicas), ``make bist-sim``
   * - R6
     - A beam's first block after reset ran on ring and delay-line words that
       were never written. In simulation the unknown value reached the
       exponent, the replica choice and the pass control, and stayed there
       until the next reset.
     - medium
     - The first block waits for 512 written samples. A previous-block flag,
       cleared by reset and by a skipped block, makes previous-block
       partners zero. Tracker state resets to defined values.
     - ``make xcheck`` (passes); the sign-off's gate-level simulation of
       every testbench run on the synthesized and final netlists from three
       random starts and from all ones (``gatesim``, passing in runs 8 to
       12 and 14 to 22)
   * - R7
     - The result port did not fit its pad slots. Right-side slots 10 to 18
       held two supply pads, which left 7 signal slots for 12 result ports.
     - high
     - ``scan_en`` moves to right slot 1, and the result port takes the 12
       signal slots from 2 to 18, with ``res_clk`` at slot 10.
     - Pin-map check of ``scripts/check_floorplan.tcl`` (passes on run 6)
   * - R8
     - The die was too small for the pad ring. With the IO row 140 um inside
       the die edge, 290 um per side could not hold the 180 um pad cells and
       the power ring.
     - medium
     - The die is sized from the synthesized area: 2,740 um square in
       run 6, with pads at a pitch of about 117 um.
     - Floorplan run (run 6); the sign-off's DRC of the GDS with seal ring
       and fill, first run in run 8 (pad-rule and density items, fixed in
       run 9) and passing in runs 9 to 12 and 14 to 22
   * - R9
     - A gate sum of eight full-scale products needs 35 bits, but the result
       store keeps 32 bits per part.
     - medium
     - Lanes accumulate in 36 bits and store each gate's sum shifted right
       by 4.
     - ``+test=datapath`` with full-scale input on every beam
   * - S1
     - Raising ``spi_cs_n`` also reset the SPI request toggle. A write whose
       request was still crossing to the core was lost or done twice.
     - high
     - ``spi_cs_n`` high resets only the bit counter and the shift register.
       The request toggle, the acknowledge synchronizer and the held
       command, address and data are reset by the chip reset alone.
     - ``+test=spi``, with ``spi_cs_n`` raised 30 ns after the last edge and
       each write checked to take effect once
   * - S2
     - The ping start and the core soft reset each missed a restart rule.
       The first block after a ping used a stale delay line, and after a
       core soft reset a block could start after 256 samples.
     - medium
     - After ``rst_n``, either soft reset or a ping, every beam waits for
       512 new samples, and its previous-block flag is cleared when that
       first block starts.
     - ``+test=resets``, ``+test=tracking`` (ping in mid-traffic)
   * - S3
     - Lag products paired samples that had been compressed with different
       replicas.
     - medium
     - The delay line keeps the replica number. On a mismatch the
       previous-block partners are zero and ``FLAG_MISMATCH`` is set. A
       bottom gate without partners keeps the last Doppler and replica.
     - ``+test=tracking`` (case ``replica_mismatch``)
   * - S4
     - Exponent alignment overflowed the products when the previous block
       was louder than the current one.
     - high
     - Products are shifted right by their exponent's difference to the
       larger exponent, and the frame carries the lag exponent.
     - ``+test=datapath`` (case ``exponent_step``)
   * - S5
     - An SPI replica write could collide with a replica read of the engine.
     - medium
     - Replica writes are accepted only while ``CTRL.RUN`` is 0 and the
       engine is idle, and otherwise set ``STATUS.REPLICA_ERR``.
     - ``+test=spi``
   * - S6
     - The EM check at 60% of the LEF limit passed a grid that lasts about
       10 years at 125 C, well short of 25 years.
     - high
     - The project's EM check fails above 38% of the LEF limit at 1.25
       times the peak current and also reports the 60% figure. The grid is
       designed to 38%. On run 12's sign-off IR run the worst supply
       segment carries 33.66% of its LEF limit (VSS Metal1 rail).
     - ``make em-check`` on the sign-off IR run (run 12: pass)
   * - T1
     - The timing work on the placed design split the CORDIC iteration into
       two cycles and added stages to the tracker's and replica
       multipliers. The compression-to-gate loop grew from 33 to 55 cycles
       of the 64 allowed.
     - low
     - None needed. The loop has no stall, and its margin is 9 cycles.
     - ``+test=workload``, ``FIGURE loop_cycles 55`` with its assertion
   * - T2
     - Global routing overflows around the upper bank and the result store.
       The SRAMs block Metal1 to Metal4, the spine between the banks has
       only 74 um of rows, and the upper bank and the result store form a
       wall with three narrow passages, so 536 nets cross over the bank
       (run 5: 363 overflows).
     - high
     - The result store moves 80 um up, leaving a 120 um channel above the
       upper bank. The overflow estimate fell from 420 to 12 (run 7).
     - Global route of the floorplan runs (runs 5, 6 and 7); full routes of
       that floorplan, with no overflow at global route, in runs 8 to 22
   * - T3
     - An IR analysis of the placed grid with an assumed switching activity
       of 0.2 put the top-band Metal1 rails at 195% of their LEF DC limit
       (an estimate, not the sign-off workload's power).
     - high
     - None needed. On the sign-off IR run of the routed chip with the
       workload's power (run 8), the worst supply segment carries 34.74% of
       its LEF limit at 1.25 times the peak (VSS Metal1), under the 38%
       design limit. The placed-grid estimate was wrong.
     - ``make em-check`` on the sign-off IR run (run 8: pass)

   * - T4
     - The scan enable reached all 6,256 scan flops as one net from its pad.
       Every mode holds ``scan_en`` by case analysis, so repair never saw the
       net, and antenna repair on it had not finished after 40 minutes of
       the first full route.
     - high
     - Placement lifts the case analysis on ``scan_en`` for its repair, which
       builds a buffer tree (1,377 buffers in 258 nets in all). The
       floorplan check fails any net that drives more than 16 pins other
       than clock pins.
     - ``make check-floorplan`` in CI, and ``make check-floorplan-bad``,
       which moves 40 scan enables onto one net
   * - T5
     - The hold check of the result outputs timed a change at the very
       ``res_clk`` edge and read -0.94 ns, although the outputs change one
       clk period after that edge.
     - medium
     - The hold multicycle of the result outputs is three launch periods,
       the same as setup.
     - Testbench check that the result port changes only in the clk period
       after a rising edge of ``res_clk``, in every run
   * - T6
     - The routed chip missed setup by 0.947 ns and hold by up to 0.385 ns
       in func and 2.28 ns in shift, with slew and capacitance over their
       limits, because no repair ran after detailed routing (run 8).
     - high
     - Extraction runs in its own stage, and the ECO repairs in rounds on
       fresh extractions: shift-mode hold first, three func rounds, and a
       closing shift round that adds hold cells only at scan inputs and at
       the data inputs of registers behind a clock mux. It routes the clock
       trunk afresh in each round, gives a strong driver to each net that
       the extraction shows over 90% of its own limits and to each slow
       stage of a path near a setup miss, splits clock nets over the fanout
       limit, and buffers memory inputs left over the antenna ratio. Runs 12
       to 16 took setup from -0.916 ns to met; run 15 missed hold in shift
       mode by 0.258 ns at the SPI port's shift register, which the closing
       shift round added in run 16, where setup and hold are met in every
       mode and corner and slew, capacitance, fanout and antenna pass.
     - Sign-off runs 10 to 17, ``slack``, ``electrical``, ``antenna``,
       ``routing``, ``parasitics`` and ``lvs``
   * - T7
     - The clock tree missed its targets on the routed chip: insertion delay
       3.896 ns against 3.5, skew 1.181 ns against 0.6, and 14 trunk paths at
       minimum width and 12 single-cut vias at the pins (run 12). The clock
       gates hung on the trunk's first branch point, so their trees crossed a
       millimetre in repeaters (12 levels), and the router tapers wide wires
       and takes one cut at the pins.
     - high
     - Each clock gate stands at the centre of its registers with a trunk
       buffer of its own, the tree builder spaces buffers up to 400 um
       apart, the ECO delays the early subtrees on each func round's
       extraction, and finishing widens the trunk's pin paths and doubles
       its pin vias where the router's checker finds no new marker. Run 14:
       insertion 3.120 ns, skew 0.810 ns, every trunk segment and via
       passing; run 15: insertion 3.303 ns, skew 0.756 ns; run 16, with the
       tree balanced in every func round: insertion 3.302 ns, skew 0.531 ns,
       with 0.72 um of the trunk at minimum width on the clock pad's 0.29 um
       Metal2 pin, which lies inside the pad's obstruction. Finishing now
       takes the trunk onto the pin's Metal3 shape at the pad's edge, clear
       of the obstruction (run 17: insertion 3.301 ns, skew 0.531 ns, every
       trunk segment at 0.40 um or more and every via with two cuts).
     - ``make clock-check`` on runs 14 to 17, and ``make clock-check-bad``
   * - T8
     - The power check averaged the whole workload run (0 to 7,965.5 us),
       whose first 4,594 us are idle while the replicas load over SPI. The
       48.06 mW was therefore mostly idle power, and IR and EM were checked
       at 1.25 times that average rather than at 1.25 times the peak.
     - medium
     - The testbench marks one block period of sustained processing
       (``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``, 61,440 cycles
       from the completion of beam 0's second block), in which all four
       beams run three passes, and the power check counts activity only
       there: 70.33 mW. At 1.25 times that, the worst IR drop is 0.376%
       and the worst EM share 31.96%, so the grid needs no change.
     - Run 21: sign-off ``power`` and ``ir`` on that window, ``make
       ir-check`` and ``make em-check`` on its IR analysis; runs 21 and 22
       sign off with the window
   * - E1
     - The new CRC registers were to join the nearest leaves of their gated
       clock. The result sender runs on the ungated ``clk``, and the nearest
       gated leaves belong to the lanes' clock, which is stopped while a
       frame is sent. The CRC registers would take no edge, bytes 528 and
       529 would read 0xFFFF, and equivalence would fail on the register's
       clock. A full leaf would also force an existing sink to move, which
       the frozen clock tree flags.
     - high
     - The new registers join ``clk`` leaves that already clock the sender.
       The nearest one is at the fanout limit, so two leaf buffers beside it
       on the same parent drive only the 16 new registers, and both are
       listed under the frozen check's exceptions.
     - Frozen ``clock_tree``, ``equiv`` and ``gatesim`` of
       ``peccary_eco1`` on the ECO's final netlist
   * - E2
     - Placing every new cell next to the result sender would also put the
       ``ID`` change, a cone of the register read multiplexer at the
       register file, about 1.5 mm away, with about 60 nets crossing the
       core and no repair on them.
     - high
     - Each new cell starts at the mean place of the pins it joins, so the
       ``ID`` cone lands at the register file, and slew, capacitance,
       fanout, setup and hold are repaired on the new nets.
     - ``electrical`` and ``slack`` of ``peccary_eco1``; the marked
       picture of the ECO's run record
   * - E3
     - Frozen-figure bounds set from the synthesized cone alone miss what
       the ECO also changes: scan nets cut at insertion points, clock leaf
       nets, trunk paths drawn again by finishing, neighbours moved by the
       router and antenna diodes. The first run would exceed them.
     - medium
     - Each bound is the cone plus those parts, with a neighbour allowance
       measured from the release's own ECO rounds (runs 9 to 16), and the
       plan gives the derivation.
     - Goals on ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``nets_rerouted`` of ``peccary_eco1``
   * - E4
     - An ECO level that used the release's design file would run the
       release bench on the release RTL. ``bench`` would pass with 528-byte
       frames and never see the trailer, while ``rtl`` and ``gatesim``
       would fail on the ECO netlist.
     - high
     - The level has its own design file, ``eco/design.json``, which lists
       the patched copy's files. ``make eco1-src`` makes the copy before
       CI's checks of the level, and a goal holds the bench's
       ``frame_bytes`` figure at 530.
     - ``bench_frame_bytes`` goal and the ECO level's ``bench`` in CI
   * - E5
     - "The result sender's reset" could be read as the sender's ``clear``,
       which is ``CTRL.CORE_RESET``. A frame in flight when it is written
       would then end with a trailer of 0xFFFF, against the reset table,
       which lets that frame complete.
     - medium
     - The CRC register is reset by ``rst_n`` alone and loaded with 0xFFFF
       at every frame start. ``CTRL.CORE_RESET`` does not touch it.
     - ``+test=resets`` on the patched RTL: ``CTRL.CORE_RESET`` with byte
       200 and with byte 528 on the port, then the next frame
   * - E6
     - The new cones read release registers that already drive up to eight
       loads. In the first edit of the ECO, 15 release nets went past the
       fanout limit of 8, one of them with 14 new loads, and repair could
       not buffer them while their release loads were held (RSZ-3006).
     - medium
     - The new loads of such a net go behind buffers of their own, at most
       eight to a buffer, and release loads nearest a buffer join it where
       the driver would still be over the limit. Repair then runs on the
       new nets alone.
     - ``electrical`` of ``peccary_eco1``
   * - E7
     - Removing the antenna diode of a dead net leaves a gap in the diodes'
       names. The antenna repair names a new diode after the count of
       diodes in the block, so in the first route of the ECO it created a
       diode under a name already taken and stopped with a crash.
     - low
     - Diodes of dead nets stay in place, unconnected, and only the dead
       gates are removed.
     - ``antenna``, ``lvs`` and ``structure`` of ``peccary_eco1``
   * - E8
     - The edit gave each new register the reset of the nearest register of
       the result sender, which holds the store's read data and has
       ``RESET_B`` tied high, so the 16 CRC registers had no reset. The
       bench passed, because a frame loads the CRC before it uses it, and
       equivalence failed on their resets (run 23).
     - high
     - The new registers take reset and scan enable from the nearest
       register of the sender whose reset is not tied.
     - ``equiv`` and ``rtl`` of ``peccary_eco1`` (run 24)
