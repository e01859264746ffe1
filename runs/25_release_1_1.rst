Run 25: release 1.1
===================

Release 1.1 is the level ``peccary_eco1``: release 1.0.1's layout with
functional ECO 1, which adds a CRC-16 trailer to every result frame and
reads ``ID`` 0x9D02. This run rebuilt both levels from a clean checkout and
signed both off, and the release bars were run on the ECO level's build.

.. image:: 25_release_1_1.png
   :width: 600

The picture is the ECO's final layout from this build, with each of the 357
added cells marked by a red square of 12 um: the CRC logic, its 16
registers and their two leaf buffers at the result sender on the right,
above the result store, and the ``ID`` cone at the register file in the
centre, with a few fanout buffers between.

How it was run
--------------

A new clone of the repository, with an empty build folder, ran ``make gds``
at commit 9b6d138 (release 1.0.1's sources, 5,321 s in the flow stages).
The final database equals release 1.0.1's byte for byte (md5
f6ae7a0d1b866e09b0000bc1cd33599e), and the GDS too (sha256
5e90b3fe672a08d0). The clone was then moved to commit bc9f4c6, whose
release stages have the same inputs by content, so ``make signoff`` there
reran none of them. It made the patched copy, synthesized it and ran the
ECO's stages beside the release's sign-off, then signed the ECO level off
(3,347 s for both levels' sign-off, own checks and hand-offs and the ECO's stages). ``signoff run signoff/peccary_eco1.toml --release -j 4 --out
build/signoff/release11`` ran on the same build once the ECO's GDS was
written (2,472 s, with four threads beside ``make signoff``).

The ECO's final database and GDS equal those of run 24's build byte for
byte (md5 b8776e8c5a7816f48b930a7dcdccc943, GDS sha256 848b84c05ac2a1e9).

Verdicts
--------

Release 1.0.1, in ``make signoff``::

   SIGNOFF PASS peccary: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1, in ``make signoff``::

   SIGNOFF PASS peccary_eco1: 32 passed; not applicable: rebuilt, levels

Release 1.1 with the release bars::

   PASS  record       21 of 21 items passed, 0 s
   figures: bench_frame_bytes=530 power_mw=70.473 setup_slack_ns=0.10294 hold_slack_ns=0.072595 die_area_um2=7.5076e+06
   SIGNOFF PASS peccary_eco1: 32 passed; not applicable: rebuilt, levels

Every own check passed on both final databases: the four-state reset
simulation of the RTL and of the synthesized netlist (the ECO's on the
patched copy), scan shift, netlist BIST, the clock check, the layer check,
utilization, the pin map, and EM and IR at 1.25 times each level's own peak
power over the block period of its bench.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound (plan)
   * - ``cells_added``
     - 357: 307 cone cells, 16 registers, 2 leaf buffers, 19 fanout
       buffers of release nets, 13 repair buffers of new nets
     - 400
   * - ``cells_removed``
     - 124, listed under the frozen check's exceptions
     - 150
   * - ``cells_resized``
     - 0
     - none set
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 923
     - 1,160

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup slack, func (slow corner)
     - +0.104 ns
     - +0.103 ns
   * - Setup slack, bist (slow corner)
     - +0.104 ns
     - +0.103 ns
   * - Setup slack, shift (slow corner)
     - +6.026 ns
     - +6.026 ns
   * - Hold slack, func (fast corner)
     - +0.072 ns
     - +0.073 ns
   * - Hold slack, bist (fast corner)
     - +0.072 ns
     - +0.073 ns
   * - Hold slack, shift (fast corner)
     - +0.072 ns
     - +0.073 ns
   * - Clock insertion delay, slow corner
     - 3.301 ns
     - 3.294 ns
   * - Clock skew
     - 0.531 ns
     - 0.509 ns
   * - Power over the block period, typical corner
     - 70.33 mW
     - 70.47 mW
   * - IR drop at 1.25 times peak power
     - 0.376% (VDD), 0.332% (VSS)
     - 0.377% (VDD), 0.333% (VSS)
   * - EM at 1.25 times peak current
     - 31.96% (VDD Metal1)
     - 31.99% (VDD Metal1)
   * - Core utilization
     - 54.0%
     - 54.1%
   * - Scan chains 0 to 3
     - 1,563, 1,563, 1,563 and 1,562 flops
     - 1,563, 1,568, 1,568 and 1,568 flops

The ECO's own paths keep margins well above the chip's worst: 1.840 ns of
setup (``active_beam[1]`` to ``crc[13]``) and 0.131 ns of hold (the scan
link from ``word[51]`` into ``crc[5]``).

Worst endpoints of release 1.1
------------------------------

From ``scripts/worst_paths.py`` on the ECO level's sign-off run::

   Setup, mode func, corner slow_1p08V_125C: the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.103  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[4]$_DFFE_PN0P_/D
       0.171  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[5]$_DFFE_PN0P_/D
       0.193  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[7]$_DFFE_PN0P_/D
       0.212  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[15]$_DFFE_PN0P_/D
       0.242  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.shift_pass[4]$_DFFE_PP_/D

   Setup, mode bist, corner slow_1p08V_125C: the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.103  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[4]$_DFFE_PN0P_/D
       0.171  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[5]$_DFFE_PN0P_/D
       0.193  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[7]$_DFFE_PN0P_/D
       0.212  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[15]$_DFFE_PN0P_/D
       0.242  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.shift_pass[4]$_DFFE_PP_/D

   Hold, mode func, corner fast_1p32V_m40C (its worst): the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.073  register to register            u_core.u_lag_lanes.g_one.operand_index[1]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.last_mul$_DFF_P_/D
       0.076  register to register            u_core.u_lag_lanes.g_one.operand_shift[0]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.shift_mul[0]$_DFF_P_/D
       0.080  register to register            u_core.u_replica_mult.u_multiplier.im_re_high[0]$_DFF_P_/Q -> u_core.u_replica_mult.u_multiplier.g_pairs.im_high[1]$_DFF_P_/D
       0.081  register to scan data input     u_core.u_fft_engine.u_butterfly.delayed_im[0][13]$_DFF_P_/Q -> u_core.u_rx_if.rx_sample_data[20]$_DFFE_PN0P_/SCD
       0.081  register to scan data input     u_core.u_fft_engine.b_din[0][39]$_DFFE_PP_/Q -> u_core.u_fft_engine.bank1_a_data[4]$_DFF_P_/SCD

   Hold, mode shift, corner fast_1p32V_m40C (its worst): the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.073  register to register            u_core.u_lag_lanes.g_one.operand_index[1]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.last_mul$_DFF_P_/D
       0.076  register to register            u_core.u_lag_lanes.g_one.operand_shift[0]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.shift_mul[0]$_DFF_P_/D
       0.080  register to register            u_core.u_replica_mult.u_multiplier.im_re_high[0]$_DFF_P_/Q -> u_core.u_replica_mult.u_multiplier.g_pairs.im_high[1]$_DFF_P_/D
       0.081  register to scan data input     u_core.u_fft_engine.u_butterfly.delayed_im[0][13]$_DFF_P_/Q -> u_core.u_rx_if.rx_sample_data[20]$_DFFE_PN0P_/SCD
       0.081  register to scan data input     u_core.u_fft_engine.b_din[0][39]$_DFFE_PP_/Q -> u_core.u_fft_engine.bank1_a_data[4]$_DFF_P_/SCD

   Hold, mode bist, corner fast_1p32V_m40C (its worst): the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.073  register to register            u_core.u_lag_lanes.g_one.operand_index[1]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.last_mul$_DFF_P_/D
       0.076  register to register            u_core.u_lag_lanes.g_one.operand_shift[0]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.shift_mul[0]$_DFF_P_/D
       0.080  register to register            u_core.u_replica_mult.u_multiplier.im_re_high[0]$_DFF_P_/Q -> u_core.u_replica_mult.u_multiplier.g_pairs.im_high[1]$_DFF_P_/D
       0.081  register to scan data input     u_core.u_fft_engine.u_butterfly.delayed_im[0][13]$_DFF_P_/Q -> u_core.u_rx_if.rx_sample_data[20]$_DFFE_PN0P_/SCD
       0.081  register to scan data input     u_core.u_fft_engine.b_din[0][39]$_DFFE_PP_/Q -> u_core.u_fft_engine.bank1_a_data[4]$_DFF_P_/SCD

Hand-off
--------

``make signoff`` wrote both hand-offs. Every checksum of both indexes
repeats on a second build. Release 1.0.1's 17 files have the checksums of
the hand-off written from the same database in the working build. Release
1.1's 17 files, and its ``index.txt`` itself, came out byte for byte the
same when ``make handoff-eco1`` wrote them a second time in this build
(152 s). Among them are the three SPEF files, now with a fixed ``*DATE``
line and at max, nominal and min RC, and the Liberty files with their arcs
in a fixed order::

   peccary_eco1.gds                   848b84c05ac2a1e9
   peccary_eco1_slow_1p08V_125C.spef  e25d27a66c52021a
   peccary_eco1_typ_1p20V_25C.spef    ae46c058c8a1d56b
   peccary_eco1_fast_1p32V_m40C.spef  5f07577b99defd56
   peccary_slow_1p08V_125C.spef       a0658e2464c7d8df  (release 1.0.1)

The ECO's clock check reads 3.294 ns and 0.509 ns on the ECO's own
extraction. A run of the clock check on the ECO database in the working
build, without ``SIGNOFF_OUT`` set, read the release's extraction and gave
3.301 ns and 0.531 ns, as did the check in run 23, so those two figures do
not stand for the ECO.

Left out
--------

The kit's extra DRC decks were not run, as at release 1.0.1. SRAM figures
rest on the kit's abstract views and are estimates, and power has no glitch
component. Five of 22,081 compare points of the RTL comparison rest on
random simulation, as in release 1.0.1. The bound on rerouted nets was
derived a second time after run 23 exceeded the first one (see run 23 and
the plan).
