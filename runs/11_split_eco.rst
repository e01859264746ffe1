Run 11: heavy nets split between buffers in the ECO
===================================================

This run takes the routed database of run 9 (RTL of commit 535404a)
through the three ECO rounds again with ``make gds picture-routed`` (flow
of commit 06cb622) and then runs ``signoff run signoff/peccary.toml
--record`` in full. Against run 10, the ECO splits a heavy net's loads
between buffers at their centres instead of buffering beside its driver,
holds the SRAM pins nearer their limits (outputs from 48 fF, inputs from
0.5 ns), and leaves repair_design out of the last (shift) round. The run
ends with SIGNOFF OPEN: every failure stands in the pending list.

.. image:: 11_split_eco.png
   :width: 600

Figures
-------

::

   eco: func routed slow setup WNS 0.103 ns, TNS 0.0 ns, hold WNS -0.392 ns      (first round, on run 9's route)
   eco: 102 nets and 59 memory inputs near their limits in the extraction, 199 buffers
   eco: func routed slow setup WNS 0.165 ns, TNS 0.0 ns, hold WNS -0.009 ns      (second round)
   eco: 56 nets and 1 memory inputs near their limits in the extraction, 96 buffers
   eco: shift routed slow setup WNS 2.191 ns, TNS 0.0 ns, hold WNS -0.327 ns     (third round)
   eco: 30 nets and 0 memory inputs near their limits in the extraction, 54 buffers
   eco: 0 markers left by the detailed router                                   (each round)
   SIGNOFF OPEN peccary (not signed off): 26 passed; open: routing, slack, electrical

A timing session of the project's flow on the second round's database and
extraction (a scratch script, not part of the project) read func setup
+0.081 ns and hold +0.076 ns at the slow corner, with four slew and two
capacitance misses.

.. list-table:: Sign-off, run 10 and run 11
   :header-rows: 1

   * - Check
     - Run 10
     - Run 11
   * - slack, setup (slow)
     - -1.670 ns, 11 endpoints, -7.0 ns in all
     - -1.200 ns, 10 endpoints, -3.4 ns in all
   * - slack, hold (every mode and corner)
     - pass
     - pass
   * - electrical (slow)
     - slew at one SRAM input (0.597 against 0.595 ns), capacitance at three SRAM outputs (up to 70.9 fF against 64)
     - slew at 7 pins (worst the test_mode pad's core pin, 1.596 against 1.2 ns, and a split buffer's input, 2.755 against 2.507 ns), capacitance at 2 pins (406 fF against 300); no SRAM pin over its limit
   * - clocks, parasitics, antenna, crossings, equiv, rtl, gatesim, power, ir
     - pass
     - pass
   * - routing
     - 52 ports on TopMetal2 (their bond pads)
     - 52 ports on TopMetal2 (their bond pads); opens and shorts pass
   * - lvs
     - pass
     - pass
   * - drc
     - pass
     - pass, with the extra decks left out as at a release

The project's own checks on the final database: scan shift pass (4 chains
of 1,563, 1,563, 1,563 and 1,562 flops), netlist BIST pass (all twelve
SRAMs), four-state reset check pass, IR pass (0.295% at 1.25 times peak
power), utilization 54.2% of the core. EM fails: the worst figure is 43.46%
of the LEF limit, on a VDD Metal1 piece at (1665.0, 994.5) um, over the
project's 38% for 25 years at 125 C (33.61% in run 10), and within the
60% bar. The clock check fails: insertion delay 3.899 ns (limit 3.5), skew
1.185 ns (limit 0.6), Metal2 pin stubs at minimum width on every trunk net
and 12 single-cut Via1 at buffer and clock-gate pins.

What failed or was not done
---------------------------

The ECO does not converge. Each round's changes are timed on placement
estimates and only the next round's extraction shows what they did, so the
last round's changes go to sign-off unseen. The worst setup path again
leaves the bank collar's expected bit, whose fanout tree now has three
split buffers in series, one a round (a split half that is itself heavy is
split again in the next round), and the test_mode pad's net, split at its
loads, leaves the pad's core pin driving the wire to both halves. On the
second round's extraction the design met setup and hold; the shift round's
54 buffers and 35 hold buffers then cost that path at least 1.28 ns.

What the next run needs: the shift-mode hold round ahead of the func
rounds, so that the last round's only changes are setup and hold repair
judged on the extraction; a heavy net rebuilt as one buffer tree from its
driver rather than split round by round; and a buffer beside a pad's core
pin whenever its net is split.

Insertion delay and skew are those of the clock tree stage and were not
worked on.
