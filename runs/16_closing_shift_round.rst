Run 16: clock balanced in every func round, closing shift-mode hold round
==========================================================================

This run takes run 14's routed database (RTL of commit 535404a) through
the five-round ECO of commit 31ae40c with ``make gds picture-routed`` and
runs the whole sign-off with ``signoff run signoff/peccary.toml -j 12
--record``. Against run 15, every func round delays the early subtrees of
the core clock on its own extraction, each func round gives a strong
driver to every stage slower than 0.5 ns on the paths within 0.1 ns of a
setup miss on its extraction, and a closing shift round adds hold cells
only at scan inputs and at the data inputs of registers behind a clock mux.

.. image:: 16_closing_shift_round.png
   :width: 600

Figures
-------

Round times on 8 threads, with run 15's sign-off beside the first three:
689, 734, 545, 523 and 526 s; extraction about 25 s a round; finishing
185 s; GDS 215 s.

::

   eco: 239 shift hold delay cells, of which 32 at data inputs of registers behind a clock mux        (round 1, shift)
   eco: func routed slow setup WNS -0.076 ns, TNS -0.1 ns, hold WNS -0.350 ns                        (round 2)
   eco: 10 nets on paths within 0.1 ns of a setup miss driven at over 0.5 ns of slew, 10 drivers strengthened
   eco: core clock sinks arrive at 2.300 to 3.157 ns, 0.857 ns of skew
   eco: 194 delay buffers ahead of 43 clock tree buffers
   eco: func routed slow setup WNS -0.157 ns, TNS -0.2 ns, hold WNS -0.011 ns                        (round 3)
   eco: core clock sinks arrive at 2.542 to 3.165 ns, 0.623 ns of skew
   eco: 9 delay buffers ahead of 4 clock tree buffers
   eco: func routed slow setup WNS 0.226 ns, TNS 0.0 ns, hold WNS 0.036 ns                           (round 4)
   eco: core clock sinks arrive at 2.585 to 3.322 ns, 0.737 ns of skew
   eco: 20 delay buffers ahead of 10 clock tree buffers
   eco: shift routed slow setup WNS 2.760 ns, TNS 0.0 ns, hold WNS -0.171 ns                         (round 5, shift)
   eco: 48 shift hold delay cells, of which 4 at data inputs of registers behind a clock mux
   clock_check: latest arrival from the clk port 3.302 ns at u_core.u_fft_engine.u_bank1.u_macro/A_BIST_CLK
   clock_check: earliest arrival 2.771 ns at u_core.u_mbist.u_bank_collar.b_captured[13]$_DFF_P_/CLK
   clock_check: pass insertion delay 3.302 ns, limit 3.5 ns (slow corner, with the late derate)
   clock_check: pass skew 0.531 ns, limit 0.6 ns
   clock_check: FAIL core_clk: 0.200 um wide and 0.72 um long on Metal2 from (319.92, 378.00), under twice the minimum of 0.200 um
   clock_check: pass clk_trunk_0_net, clk_trunk_1_net, clk_branch_net, clk_upper_repeater_net: every segment at twice the minimum width or more, every via with two cuts or more
   scan_shift: shift simulation passes, every chain delivers the pattern after exactly its length
   bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000
   utilization: 54.0% of the core in cells and macros, against the planned start of 53% (+1.0 points)
   em_check: PASS worst 31.73% of the LEF limit, design limit 38%          (VDD Metal1)
   ir_check: PASS worst rail 0.290% at 1.25 times peak power, limit 2.0%
   PASS  antenna, electrical (28 of 28), parasitics, crossings, equiv, rtl, gatesim, mutants, power, ir, grid, macros
   PASS  lvs (1,886 s), drc (1,928 s)
   FAIL  slack        60 of 61 items passed: nothing fails under the pending row peccary:slack: remove the row
   OPEN  routing      5 of 6 items passed: top_layer, 52 nets on their bond pads' TopMetal2 terminals
   figures: setup_slack_ns=0.10365 hold_slack_ns=0.072473 power_mw=48.062
   SIGNOFF FAIL peccary (not signed off): 27 passed; failed: slack; open: routing   (1,935 s in all)

With the slack row removed from ``signoff/pending``, ``signoff run
signoff/peccary.toml --only parasitics,slack --out
build/signoff/run16-slack`` on the same database gives::

   PASS  parasitics   3 of 3 items passed
   PASS  slack        60 of 60 items passed

Setup (+0.104 ns) and hold (+0.072 ns) are met in every mode and corner,
and the clock tree meets its insertion delay and skew targets.

What failed or was not done
---------------------------

* The whole sign-off run failed ``slack`` only for its pending row, which
  had nothing left to cover; the row is removed, and only the two timing
  groups ran again after that. The full run with the current pending list
  has not run.
* ``routing`` stays open on the locked top layer of Metal5, which counts
  the bond pads' TopMetal2 terminals; the pending row says why the limit
  misstates the requirement for a padded die.
* The project's clock check fails on one trunk path: 0.72 um of Metal2 at
  minimum width where the trunk meets the clock pad's pin. The pad's pin is
  0.29 um wide inside a Metal2 obstruction that covers the whole pad cell,
  so a path at the trunk's 0.40 um overlaps the obstruction (run 14's
  router-check short). A route onto the pin's Metal3 shape at the pad's
  edge, which the obstruction leaves clear, has not been tried.
* The last func round's clock delays and the closing shift round's hold
  cells rest on estimates in their own rounds; sign-off's extraction above
  is their only check.
