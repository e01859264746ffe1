Implementation runs
===================

Each row is one run of the flow on the full design, from ``make`` with the
repository's own scripts. Slack is at the slow corner (1.08 V, 125 C) with
the 5% derates. Rows 1 to 7 are pre-tree figures, with ideal clocks and wire
parasitics estimated from placement, and hold is not repaired before the
clock tree. Row 8 gives the sign-off figures of the routed chip.

RTL freeze is declared at commit 535404a, whose RTL run 8 built. After it,
an RTL change needs a reason from a report, a review or a failing test.
Figures that rest on the SRAM Liberty views are estimates, since those views
are the kit's abstract models.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 0
     - synthesis of both lane counts
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 43,787 cells with one lane, 51,085 with two
     - `Lane count <00_lanes_sizing.rst>`_
   * - 1
     - placement, scan stitched
     - -1.062
     - -64.6
     - -0.413
     - not run
     - not run
     - die 2,760 um square, cells 0.951 mm2, 51.9% of the core
     - `First placement <01_first_placement.rst>`_
   * - 2
     - early sign-off on run 1
     - as run 1
     - as run 1
     - as run 1
     - not run
     - not run
     - as run 1
     - `Constraints in every mode <02_early_constraints.rst>`_
   * - 3
     - placement and report, from ``make``
     - -1.945
     - -47.7
     - -0.402
     - 1,520 at global route
     - not run
     - die 2,710 um square, cells 0.833 mm2, 51.5% of the core
     - `Flow from make <03_flow_from_make.rst>`_
   * - 4
     - clock tree and repair (``flow/cts.tcl``)
     - -0.520
     - -7.4
     - -0.068 (fast)
     - not run
     - not run
     - cells and macros 54% of the core
     - `Clock tree <04_clock_tree.rst>`_
   * - 5
     - detailed route in best-effort mode, past the overflow
     - -4.531 at global route
     - -605.3 at global route
     - -1.308 at global route
     - 363 at global route
     - 188 after 8 rounds
     - as run 4
     - `Routing around the upper bank <05_routing.rst>`_
   * - 6
     - placement and report, from ``make``, RTL after the timing work
     - +0.615 (-0.676 before the twiddle fix)
     - 0.0
     - -0.505
     - 420 estimate at global route
     - not run
     - die 2,740 um square, cells 0.865 mm2, 50.8% of the core
     - `Placement after the timing work <06_final_rtl_placement.rst>`_
   * - 7
     - placement and report, result store 80 um higher
     - +0.617
     - 0.0
     - -0.407
     - 12 estimate at global route
     - not run
     - die 2,740 um square, cells 0.865 mm2, 50.8% of the core
     - `Channel above the upper bank <07_result_store_channel.rst>`_

   * - 8
     - routed, finished, GDS and the whole sign-off (RTL 535404a, flow 7d161a4)
     - -0.947 signed off (+0.082 at global route after repair)
     - -6.6 signed off
     - -0.385 slow, -0.347 fast (func); -2.28 (shift)
     - 0 at global route
     - 13 router markers
     - die 2,740 um square (7,507,600 um2), 53.6% of the core in cells and macros
     - `First full pass <08_first_full_pass.rst>`_
   * - 9
     - ECO in two rounds, shift hold, tiled fill, whole sign-off with record (RTL 535404a, flow 723d6ab)
     - -0.659 signed off (+0.097 at the second ECO round)
     - -2.4 signed off
     - -0.018 slow (func); -0.308 (shift)
     - 0 at global route
     - 0 router markers; three trunk nets open after the ECO
     - die 2,740 um square (7,507,600 um2), 54% of the core
     - `Timing ECO, shift hold and fill <09_closure_eco.rst>`_
   * - 10
     - ECO with the trunk routed afresh each round, three rounds, whole sign-off with record (RTL 535404a, flow 696a30f)
     - -1.670 signed off (+0.189 at the second ECO round)
     - -7.0 signed off
     - met in every mode and corner (+0.049)
     - 0 at global route
     - 0 router markers; opens, shorts and LVS pass
     - die 2,740 um square (7,507,600 um2), 54.1% of the core
     - `Trunk routed afresh in each ECO round <10_trunk_eco.rst>`_
   * - 11
     - ECO splitting heavy nets, SRAM pins held nearer their limits, whole sign-off with record (RTL 535404a, flow 06cb622)
     - -1.200 signed off (+0.081 on the second round's extraction)
     - -3.4 signed off
     - met in every mode and corner (+0.050)
     - 0 at global route
     - 0 router markers; opens, shorts and LVS pass
     - die 2,740 um square (7,507,600 um2), 54.2% of the core
     - `Heavy nets split between buffers in the ECO <11_split_eco.rst>`_
   * - 12
     - ECO with the shift round first and strong drivers for nets near their limits, whole sign-off with record (RTL 535404a, flow 5c0852d)
     - -0.916 signed off (+0.012 on the third round's nominal extraction)
     - -2.8 signed off
     - met in every mode and corner (+0.062)
     - 0 at global route
     - 0 router markers; opens, shorts and LVS pass
     - die 2,740 um square (7,507,600 um2), 54.1% of the core
     - `Shift round first, strong drivers in the ECO <12_shift_first_eco.rst>`_
   * - 13
     - ECO timed on the max and min RC corners, scan-input hold cells in the shift round; timing groups of the sign-off only (RTL 535404a, flow 102e08d)
     - +0.061 signed off (timing groups only)
     - 0.0
     - func and bist met; shift -0.320 at 20 receiver data inputs
     - 0 at global route
     - 0 router markers; DRC and LVS not run
     - die 2,740 um square (7,507,600 um2)
     - `ECO timed on the max and min RC corners <13_corner_rc_eco.rst>`_
   * - 14
     - rebuilt from synthesis: clock gates on their own trunk buffers, tree buffers 400 um apart, trunk paths widened at the pins; whole sign-off with record (RTL 535404a, flow a40e536)
     - -0.191 signed off, 1 endpoint
     - -0.2 signed off
     - met in every mode and corner (+0.078)
     - 0 at global route
     - DRC and LVS pass; one router-check short at the clock pad; one antenna net
     - die 2,740 um square (7,507,600 um2), 53.8% of the core
     - `Clock gates on their own trunk buffers <14_gate_feed_tree.rst>`_
   * - 15
     - ECO with clock fanout, antenna and skew repair, four rounds, whole sign-off with record (RTL 535404a, flow 86b8a05, run 14's route)
     - +0.185 signed off
     - 0.0
     - func and bist met; shift -0.258 at 11 SPI endpoints
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 53.9% of the core
     - `Clock skew, fanout and antenna repair in the ECO <15_skew_eco.rst>`_
   * - 16
     - five-round ECO: clock balanced in every func round, slow stages on near-miss paths driven strongly, closing shift-mode hold round; whole sign-off with record (RTL 535404a, flow 31ae40c, run 14's route)
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `Clock balanced in every func round, closing shift round <16_closing_shift_round.rst>`_
   * - 17
     - finishing takes the clock trunk onto the clock pad's Metal3 pin shape; whole sign-off with record, SIGNOFF OPEN on the routing limit alone (RTL 535404a, flow 326b080, run 16's ECO)
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `Clock trunk on the pad's Metal3 pin <17_pad_pin_entry.rst>`_
   * - 18
     - ``make signoff`` from a clean checkout of commit 45b919f: the final database equals run 17's byte for byte; SIGNOFF OPEN on the routing limit alone
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `make signoff from a clean checkout <18_clean_rebuild.rst>`_
   * - 19
     - whole sign-off with record on run 17's database under the amended limits (no routing top layer, die-area goal), with the new signal-layer check: SIGNOFF PASS, every own check passes (commit a57a737)
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `SIGNOFF PASS on the amended limits <19_signoff_pass.rst>`_
   * - 20
     - release 1.0: ``make signoff`` from a clean checkout of commit a57a737 (7,616 s, SIGNOFF PASS, final database equal to run 17's), then ``signoff run --release`` at commit 697fdbc on that build: SIGNOFF PASS, every own check and the hand-off pass
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `Release 1.0 <20_release_1_0.rst>`_
   * - 21
     - power over one block period of sustained processing (70.33 mW against 48.06 mW over the whole run): IR 0.376% and EM 31.96% at 1.25 times the peak, layout unchanged; GDS written without timestamps; whole sign-off with record at commit 876774e: SIGNOFF PASS, every own check passes
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `Power over one block period <21_peak_power_window.rst>`_
   * - 22
     - release 1.0.1: ``make signoff`` from a clean checkout of commit 876774e failed on the record alone (the checkout predates run 21's record); ``make signoff`` from a clean checkout of commit 6e911a7 (7,686 s) and ``signoff run --release`` at 6e911a7 on its build: SIGNOFF PASS, every own check and the hand-off pass; final database equal to run 17's, GDS sha256 5e90b3fe672a08d0 in both rebuilds
     - +0.104 signed off
     - 0.0
     - met in every mode and corner (+0.072)
     - 0 at global route
     - DRC and LVS pass; antenna passes
     - die 2,740 um square (7,507,600 um2), 54.0% of the core
     - `Release 1.0.1 <22_release_1_0_1.rst>`_
   * - 23
     - ECO 1 (CRC trailer, ID 0x9D02) on release 1.0.1's database, first sign-off of the level: SIGNOFF FAIL on equiv and rtl (the 16 CRC registers took a tied reset), the nets_rerouted goal (918 against a first bound of 800) and the record; everything else passes
     - +0.102
     - 0.0
     - met in every mode and corner
     - 0 (incremental global route)
     - DRC and LVS pass; antenna passes
     - 356 cells added, 124 removed, none moved; 54.1% of the core
     - `First sign-off of ECO 1 <23_eco1_first_signoff.rst>`_
   * - 24
     - ECO 1 with the reset fixed and the bound re-derived, ``--record``: SIGNOFF PASS (31 groups), EM 31.99% and IR 0.377% at 1.25 times its peak
     - +0.103
     - 0.0
     - met in every mode and corner (+0.073)
     - 0 (incremental global route)
     - DRC and LVS pass; antenna passes
     - 357 cells added, 124 removed, none moved, 923 nets rerouted; 54.1% of the core
     - `ECO 1 signed off with its record <24_eco1_record.rst>`_
   * - 25
     - release 1.1: ``make gds`` in a clean clone at commit 9b6d138 rebuilt release 1.0.1's layout byte for byte (5,321 s); ``make signoff`` at commit bc9f4c6 made the ECO and gave SIGNOFF PASS on both levels with every own check and both hand-offs passing (3,347 s); ``signoff run signoff/peccary_eco1.toml --release``: SIGNOFF PASS (32 groups); ECO final database equal to run 24's, every hand-off checksum repeats
     - +0.103 signed off
     - 0.0
     - met in every mode and corner (+0.073)
     - 0 (incremental global route)
     - DRC and LVS pass; antenna passes
     - 357 cells added, 124 removed, none moved, 923 nets rerouted; die 7,507,600 um2, 54.1% of the core
     - `Release 1.1 <25_release_1_1.rst>`_
   * - 26
     - first layout of release 1.2's RTL, with the SPI logic armed by a synchronized flop in ``clk`` and ``scan_en`` timed in shift mode; ``--record`` (not kept): 25 groups pass, crossings (2,257 shift-mode crossings unlisted), rtl (18 packed registers without partner), routing (1 marker) and drc (2 M2.b markers) fail; every own check passes
     - +0.240
     - 0.0
     - met in every mode and corner (+0.070)
     - 0
     - 2 M2.b markers (kit deck), 1 router marker; LVS passes
     - 1,000,872 um2 of cells; 54.2% of the core
     - `First layout of release 1.2 <26_first_layout_1_2.rst>`_
   * - 27
     - release 1.2: ``make gds`` in a clean clone at commit 05fb888 (through the clock tree at 2285c58), ``--record`` at ad5d516: 26 groups pass, mutants (25 of 30, bar 26) and crossings (a stale name, then 17 of 17 with ``--only``) fail; every own check and the hand-off pass; mutants stand in ``signoff/pending``
     - +0.192
     - 0.0
     - met in every mode and corner (+0.077)
     - 0
     - DRC and LVS pass; routing and antenna pass
     - 993,551 um2 of cells; die 7,507,600 um2, 54.0% of the core
     - `Release 1.2 with unbalanced chains <27_release_1_2.rst>`_
   * - 28
     - release 1.2: run 27's design with scan chains within one flop; ``make gds`` in a clean clone at commit 0913b37 (3,978 s), ``--record`` at 6ec6bb0: SIGNOFF OPEN, 27 groups pass and mutants (25 of 30, bar 26) stand open on their ``tool:`` row; every own check and the hand-off pass
     - +0.121
     - 0.0
     - met in every mode and corner (+0.067)
     - 0
     - DRC (the sign-off's decks) and LVS pass; routing and antenna pass; the kit's extra deck, which the sign-off leaves out, finds 129 filler-space markers (M2Fil.b to M5Fil.b) in the GDS (run 29)
     - 993,246 um2 of cells; die 7,507,600 um2, 54.0% of the core
     - `Release 1.2 <28_release_1_2.rst>`_
   * - 29
     - release 1.2.1: run 28's database streamed again, with the cells of one fill pass at least their pattern's gap apart; ``make gds`` with an empty build folder at commit 2ae9842's files (4,871 s), ``--record``: SIGNOFF OPEN, 28 groups pass and mutants (25 of 30, bar 26) stand open on their ``tool:`` row; figures equal run 28's; every own check and the hand-off pass
     - +0.121
     - 0.0
     - met in every mode and corner (+0.067)
     - 0
     - DRC and LVS pass; routing and antenna pass; the kit's extra deck finds no filler-space marker on the whole die's fill layers (was 129), in ten windows, nor in 16 overlapping tiles of the whole die with every layer, where it finds three items inside the pad and SRAM cells or where the pad ring joins them
     - 993,246 um2 of cells; die 7,507,600 um2, 54.0% of the core
     - `Release 1.2.1 <29_release_1_2_1.rst>`_
