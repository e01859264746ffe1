Run 19: whole sign-off on the amended limits, SIGNOFF PASS
==========================================================

This run is ``signoff run signoff/peccary.toml -j 6 --record`` at commit
a57a737 on run 17's final database and GDS (byte for byte those of run 18's
clean rebuild), with the locked limits of commit 9c0cb9a: the routing
``top_layer`` limit is gone, and the die area at RTL freeze,
7,507,600 um2, is a goal. The specification's rule that signals route on
Metal1 to Metal5 is held by the project's new signal-layer check
(``make layer-check``) on the same database. ``signoff/pending`` is empty.
Then every own check ran with ``make -k xcheck xcheck-netlist scan-sim
bist-sim em-check ir-check clock-check layer-check utilization`` on the
final database. The layout did not change, and no flow stage ran.

.. image:: 19_signoff_pass.png
   :width: 600

The picture is the final layout (``make picture-routed``), the same as run
17's.

Verdict and own checks
----------------------

Sign-off 2,005 s on 6 jobs, own checks 221 s.

::

   PASS  lock         2 of 2 items passed
   PASS  design, size, structure, bench (11), equiv, placement, crossings (14), coverage, antenna,
         parasitics, electrical (28 of 28), slack (60 of 60), corners (15), grid (11), constrained,
         clocks (27), sdc, exceptions, gatesim (12), power, macros (19), ir, mutants, rtl
   PASS  routing      5 of 5 items passed, 860 s   (inside, opens, rules, shorts, top_supply_layer)
   PASS  lvs          26 of 26 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 1998 s   (main deck and density; extra decks left out)
   PASS  goals        3 of 3 items passed   (die_area_um2 7.5076e+06, at most 7.5076e+06)
   N/A   rebuilt, frozen, levels, faults; record: 16 figures written to runs/signoff.csv, unchanged
   figures: setup_slack_ns=0.10365 hold_slack_ns=0.072473 power_mw=48.062 die_area_um2=7.5076e+06
   SIGNOFF PASS peccary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   xcheck: PASS 5000 clk cycles, every control output known after reset      (RTL)
   xcheck: PASS 5000 clk cycles, every control output known after reset      (synthesized netlist)
   scan_shift: PASS 4 chains of 1563 1563 1563 1562 flops
   bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000
   em_check: PASS worst 31.73% of the LEF limit, design limit 38%             (VDD Metal1)
   ir_check: PASS worst rail 0.290% at 1.25 times peak power, limit 2.0%
   clock_check: PASS insertion delay, skew and trunk    (3.301 ns, 0.531 ns; every trunk segment and via)
   layer_check: 72 bond pads; 52 signal port pins above Metal5, each on a bond pad, are ports and not routing
   layer_check: PASS no wire or via of a signal or clock net above Metal5
   utilization: 54.0% of the core in cells and macros, against the planned start of 53% (+1.0 points)

The signal-layer check read 62,099 signal and clock nets, 62,047 of them
with a routed wire (the other 52 join a port to its pad, where the bond
pad's pin meets the pad's), and 526,903 wire segments: Metal2 351,440,
Metal3 159,022, Metal4 13,658 and Metal5 2,783, patches included, and none
on Metal1 or above Metal5. ``make layer-check-bad``
fails on a copy of the database in which one signal net's wire runs on
TopMetal1 (3 failed items, all on that net).

Worst endpoints
---------------

From the sign-off run's endpoint tables (``scripts/worst_paths.py``).
Memory BIST mode uses the functional constraints unchanged (the macros run
at the functional clock with ``test_mode`` at 0), so its endpoints are
func's. Hold is worst at the fast corner in every mode. The endpoints at
``SCD`` are scan data inputs, timed in every mode.

::

   Setup, mode func, corner slow_1p08V_125C: the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.104  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[4]$_DFFE_PN0P_/D
       0.171  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[5]$_DFFE_PN0P_/D
       0.207  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[7]$_DFFE_PN0P_/D
       0.226  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[15]$_DFFE_PN0P_/D
       0.258  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.shift_line[5]$_DFFE_PP_/D

   Setup, mode bist, corner slow_1p08V_125C: the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.104  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[4]$_DFFE_PN0P_/D
       0.171  register to register            u_core.u_fft_engine.load_valid$_DFFE_PN0P_/Q -> u_core.u_fft_engine.pass_exponent[5]$_DFFE_PN0P_/D
       0.207  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[7]$_DFFE_PN0P_/D
       0.226  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.read_address[15]$_DFFE_PN0P_/D
       0.258  register to register            u_core.u_sequencer.pass_beam[1]$_DFFE_PN0P_/Q -> u_core.u_lag_lanes.shift_line[5]$_DFFE_PP_/D

   Hold, mode func, corner fast_1p32V_m40C (its worst): the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.072  register to register            u_core.u_lag_lanes.g_one.operand_index[1]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.last_mul$_DFF_P_/D
       0.076  register to register            u_core.u_lag_lanes.g_one.operand_shift[0]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.shift_mul[0]$_DFF_P_/D
       0.080  register to register            u_core.u_replica_mult.u_multiplier.im_re_high[0]$_DFF_P_/Q -> u_core.u_replica_mult.u_multiplier.g_pairs.im_high[1]$_DFF_P_/D
       0.081  register to scan data input     u_core.u_fft_engine.u_butterfly.delayed_im[0][13]$_DFF_P_/Q -> u_core.u_rx_if.rx_sample_data[20]$_DFFE_PN0P_/SCD
       0.082  register to scan data input     u_core.u_fft_engine.b_din[0][39]$_DFFE_PP_/Q -> u_core.u_fft_engine.bank1_a_data[4]$_DFF_P_/SCD

   Hold, mode shift, corner fast_1p32V_m40C (its worst): the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.072  register to register            u_core.u_lag_lanes.g_one.operand_index[1]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.last_mul$_DFF_P_/D
       0.076  register to register            u_core.u_lag_lanes.g_one.operand_shift[0]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.shift_mul[0]$_DFF_P_/D
       0.080  register to scan data input     u_core.u_spi_regs.tag_errors[11]$_DFFE_PN0P_/Q -> u_core.u_spi_regs.u_slave.shift_out[15]$_DFF_PN0_/SCD
       0.080  register to register            u_core.u_replica_mult.u_multiplier.im_re_high[0]$_DFF_P_/Q -> u_core.u_replica_mult.u_multiplier.g_pairs.im_high[1]$_DFF_P_/D
       0.081  register to scan data input     u_core.u_fft_engine.u_butterfly.delayed_im[0][13]$_DFF_P_/Q -> u_core.u_rx_if.rx_sample_data[20]$_DFFE_PN0P_/SCD

   Hold, mode bist, corner fast_1p32V_m40C (its worst): the 5 worst endpoints

    slack ns  kind                            start point -> end point
       0.072  register to register            u_core.u_lag_lanes.g_one.operand_index[1]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.last_mul$_DFF_P_/D
       0.076  register to register            u_core.u_lag_lanes.g_one.operand_shift[0]$_DFFE_PP_/Q -> u_core.u_lag_lanes.g_one.u_lane.shift_mul[0]$_DFF_P_/D
       0.080  register to register            u_core.u_replica_mult.u_multiplier.im_re_high[0]$_DFF_P_/Q -> u_core.u_replica_mult.u_multiplier.g_pairs.im_high[1]$_DFF_P_/D
       0.081  register to scan data input     u_core.u_fft_engine.u_butterfly.delayed_im[0][13]$_DFF_P_/Q -> u_core.u_rx_if.rx_sample_data[20]$_DFFE_PN0P_/SCD
       0.082  register to scan data input     u_core.u_fft_engine.b_din[0][39]$_DFFE_PP_/Q -> u_core.u_fft_engine.bank1_a_data[4]$_DFF_P_/SCD

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
     - Margin
   * - Setup slack, every mode, slow corner
     - +0.104 ns
     - >= 0
     - 0.104 ns (1.2% of the period)
   * - Hold slack, every mode and corner (fast)
     - +0.072 ns
     - >= 0
     - 0.072 ns
   * - Clock insertion delay from the pad, slow corner
     - 3.301 ns
     - <= 3.5 ns
     - 0.199 ns
   * - Clock skew
     - 0.531 ns
     - <= 0.6 ns
     - 0.069 ns
   * - Supply EM at 1.25 times peak current (VDD Metal1)
     - 31.73% of the LEF limit
     - <= 38% (design), <= 60% (specification)
     - 6.27 and 28.27 points
   * - Static IR drop at 1.25 times peak power (VDD)
     - 0.290%
     - <= 2% per rail
     - 1.71 points
   * - Die area
     - 7,507,600 um2
     - <= 7,507,600 um2
     - 0

What failed or was not done
---------------------------

* Nothing failed. The kit's extra DRC decks were left out
  (``extra_rules = false``), as at a release of over 10,000 cells and as
  in every run since run 9.
* The die area meets its goal with no margin: the goal is the die that
  the starting utilization gave.
* SRAM timing and power rest on the kit's abstract Liberty views of the
  macros, so the figures at SRAM pins are estimates on that model.
