Run 15: clock skew, fanout and antenna repair in the ECO, four rounds
=====================================================================

This run takes run 14's routed database (RTL of commit 535404a) through
the ECO of commit 86b8a05 with ``make gds picture-routed`` and runs the
whole sign-off with ``signoff run signoff/peccary.toml -j 12 --record``.
Against run 14, the ECO splits clock nets over the fanout limit, buffers
the memory inputs that the round before left over the antenna ratio, delays
the early subtrees of the core clock towards its latest sink in its first
func round, and runs a fourth round on the third round's extraction;
finishing leaves the trunk as routed within 1 um of a pad.

.. image:: 15_skew_eco.png
   :width: 600

Figures
-------

::

   eco: clkbuf_0_u_core.u_lag_lanes.g_one.u_lane.sum_clk drove 32 loads, now split between 4 buffers      (first round)
   eco: clkbuf_0_u_core.u_spi_regs.u_slave.sck drove 16 loads, now split between 2 buffers
   eco: core clock sinks arrive at 2.300 to 3.157 ns, 0.857 ns of skew; subtrees whose sinks start before 2.607 ns are delayed   (second round)
   eco: 194 delay buffers ahead of 43 clock tree buffers
   eco: 1 memory inputs over the antenna limit in build/peccary/7_eco_antenna.rpt buffered: u_core.u_fft_engine.u_bank1.u_macro/A_BIST_CLK   (third round)
   eco: func routed slow setup WNS -0.459 ns ... after the ECO, on placement estimates ... +0.103 ns      (third round)
   eco: func routed slow setup WNS -0.416 ns ... after the ECO, on placement estimates ... +0.185 ns      (fourth round)
   clock_check: latest arrival from the clk port 3.303 ns at u_core.u_fft_engine.u_bank1.u_macro/A_BIST_CLK
   clock_check: earliest arrival 2.547 ns at u_core.u_fft_engine.product_q_data[19]$_DFF_P_/CLK
   clock_check: pass insertion delay 3.303 ns, limit 3.5 ns (slow corner, with the late derate)
   clock_check: FAIL skew 0.756 ns, over 0.6 ns
   clock_check: FAIL core_clk: 0.200 um wide and 0.72 um long on Metal2 from (319.92, 378.00), under twice the minimum of 0.200 um
   FAIL  electrical   28 of 29 items passed: nothing fails under the pending row peccary:electrical: remove the row
   OPEN  slack        57 of 60 items passed: hold/shift -0.258 ns (slow), -0.152 ns (typ), -0.104 ns (fast),
                      u_core.u_spi_regs.read_data[14] to u_core.u_spi_regs.u_slave.shift_out[15], 11 endpoints
   OPEN  routing      5 of 6 items passed: top_layer as before
   PASS  antenna, parasitics, crossings, equiv, rtl, gatesim, mutants, power, ir, grid, macros
   scan_shift: shift simulation passes, every chain delivers the pattern after exactly its length   (25 s)
   bist_netlist: STATUS.BIST_FAIL 0, STATUS.BIST_REJECT 0, BIST_FAIL_MAP 0000                       (20 s)
   em_check: PASS worst 31.19% of the LEF limit, design limit 38%          (VSS Metal1)
   ir_check: PASS worst rail 0.287% at 1.25 times peak power, limit 2.0%
   utilization: 53.9% of the core in cells and macros, against the planned start of 53% (+0.9 points)
   PASS  lvs (2,020 s), drc (2,114 s)
   figures: setup_slack_ns=0.18469 hold_slack_ns=-0.25839 power_mw=48.036 (2,122 s in all)
   SIGNOFF FAIL peccary (not signed off): 26 passed; failed: electrical; open: routing, slack

Setup is met in every mode and corner (+0.185 ns): the fourth round took
the BIST compare path from -0.416 ns on the third round's extraction to a
pass, and sign-off's extraction confirms the fourth round's estimate.
Antenna, slew, capacitance and fanout pass, and the router-check short at
the clock pad is gone.

What failed or was not done
---------------------------

* Skew 0.756 ns against 0.6 ns. The third round put a buffer at a bank's
  BIST clock pin for its antenna ratio, which made that pin the latest sink
  (3.303 ns), and only the second round had balanced the tree.
* Hold in shift mode misses by 0.258 ns at 11 endpoints of the SPI port's
  shift register, which runs on ``clk`` through its clock mux in shift
  mode. The func rounds' clock and data changes moved these paths, and no
  round after them timed shift mode.
* The trunk fails the project's check on one path: 0.72 um of Metal2 at
  minimum width where the trunk meets the clock pad's pin. The pad's pin is
  0.29 um wide inside a Metal2 obstruction that covers the whole pad cell,
  so a path at the trunk's 0.40 um overlaps the obstruction (run 14's
  router-check short).
* The electrical pending row has nothing left to cover, and the sign-off
  fails it until it is removed.

Run 16 balances the clock in every func round and closes the ECO with a
shift-mode round that adds hold cells only at scan inputs and at the data
inputs of registers behind a clock mux.
