Run 12: shift round first, strong drivers in the ECO
====================================================

This run takes the routed database of run 9 (RTL of commit 535404a)
through the three ECO rounds again with ``make gds picture-routed`` (flow
of commit 5c0852d) and then runs ``signoff run signoff/peccary.toml
--record`` in full. Against run 11, the shift-mode hold round comes first
and the two func rounds after it, each pin is held to 90% of its own slew
or capacitance limit, and a net near its limit gets a strong driver (a
buffer resized in place, any other driver a buffer beside it) in place of
split loads. The run ends with SIGNOFF OPEN: every failure stands in the
pending list.

.. image:: 12_shift_first_eco.png
   :width: 600

Figures
-------

::

   eco: shift routed slow setup WNS 2.568 ns, TNS 0.0 ns, hold WNS -0.392 ns     (first round, on run 9's route)
   eco: 1454 candidate pins on 360 nets, 118 over 90% of their own limits
   eco: 82 nets and 59 memory inputs near their limits in the extraction, 141 buffers
   eco: func routed slow setup WNS -0.386 ns, TNS -0.9 ns, hold WNS -0.011 ns    (second round)
   eco: 2 nets and 3 memory inputs near their limits in the extraction, 5 buffers
   eco: func routed slow setup WNS 0.012 ns, TNS 0.0 ns, hold WNS 0.083 ns       (third round)
   eco: 0 nets and 3 memory inputs near their limits in the extraction, 3 buffers
   eco: 0 markers left by the detailed router                                   (each round)
   SIGNOFF OPEN peccary (not signed off): 26 passed; open: routing, slack, electrical

Slew and capacitance converged: the third round's extraction showed no
net over 90% of its limits, and sign-off finds one pin over, against 9 in
run 11. Setup did not. In both func rounds, repair_design (margins of 30%
and 20%) rebuffered the memory BIST's compare nets on estimates and took
the path from the bank collar's expected bit to the ring collar's fail
flags to -1.03 and -1.15 ns, which repair_timing won back on estimates
(+0.053 and +0.086 ns).

Sign-off's setup of -0.916 ns is far from the third round's +0.086 ns.
A timing session of the project's flow on the final database (a scratch
script, not part of the project) read -0.916 ns with sign-off's slow-corner
SPEF, and -0.330 ns with the nominal extraction of the same wires. The
kit's extraction rules are nominal only, and sign-off times the slow corner
on their capacitance times 1.12, whereas the ECO had timed both corners on
the nominal extraction. That accounts for 0.59 ns; the rest is the last
round's repair on estimates.

.. list-table:: Sign-off, run 11 and run 12
   :header-rows: 1

   * - Check
     - Run 11
     - Run 12
   * - slack, setup (slow)
     - -1.200 ns, 10 endpoints, -3.4 ns in all
     - -0.916 ns, 11 endpoints, -2.8 ns in all
   * - slack, hold (every mode and corner)
     - pass, +0.050 ns
     - pass, +0.062 ns
   * - electrical (slow)
     - slew at 7 pins, capacitance at 2 pins
     - slew passes; capacitance at 1 pin (place15822/X, a single-drive buffer of the reset tree, 307.8 fF against 300)
   * - clocks, parasitics, antenna, crossings, equiv, rtl, gatesim, power, ir, lvs, drc
     - pass
     - pass (DRC with the extra decks left out, as at a release)
   * - routing
     - 52 ports on TopMetal2 (their bond pads)
     - 52 ports on TopMetal2 (their bond pads); opens and shorts pass

The project's own checks on the final database: scan shift pass (4 chains
of 1,563, 1,563, 1,563 and 1,562 flops), netlist BIST pass (all twelve
SRAMs), four-state reset check pass, IR pass (0.295% at 1.25 times peak
power), utilization 54.1% of the core. EM passes at 33.66% of the LEF limit
(VSS Metal1 rail), with the check of commit a3fc764, which judges a row
between two cells' pin fingers on one rail at the rail's width. On run 11's
sign-off that check reads 34.18% where the earlier one read 43.46%. The
clock check fails: insertion delay 3.896 ns (limit 3.5), skew 1.181 ns
(limit 0.6), 14 Metal2 pin stubs at minimum width and 12 single-cut Via1 on
the trunk.

What failed or was not done
---------------------------

Setup misses on the BIST compare path, for the two causes above. The next
run extracts the max and min RC corners beside the nominal one and times
the ECO's slow corner on the first and its fast corner on the second, and
leaves repair_design out of the last round (flow of commit 4b07e2f).

The clock trunk cannot pass its width and via check as the tree is built.
The router tapers the trunk's wide wires to minimum width at the pins, and
its pin access takes single-cut vias; the installed router has no control
for either. The last branch net also drives the four clock gates and five
antenna diodes, whose pins are too small for a double-cut Via1. Insertion
delay and skew are set by the gated trees, of which the FFT engine's has
13 buffer levels below its gate, and were not worked on.
