Run 10: trunk routed afresh in each ECO round
=============================================

This run takes the routed database of run 9 (RTL of commit 535404a) through
the ECO again with ``make gds picture-routed`` (flow of commit 696a30f) and
then runs ``signoff run signoff/peccary.toml --record`` in full. The ECO
now has three rounds on fresh extractions (func, func, then shift-mode
hold) and finishing starts from the third. The run ends with SIGNOFF FAIL
only because three pending rows of run 9 had nothing left under them; with
those removed, setup, two electrical items and the locked top layer stay
open.

.. image:: 10_trunk_eco.png
   :width: 600

Causes and fixes
----------------

The router, reading back the trunk's wide wires in an ECO round, rerouted
part of a trunk net around new cells and left the rest in pieces without a
marker (run 9). Each round now drops the wires of the five nets with the
trunk rule and the router routes them from their guides. A quick
connectivity read of each round's SPEF (a scratch script, not part of the
project) found every trunk net in one piece after each round, and
sign-off's routing, parasitics and LVS checks pass. The two Metal2 shorts
between core_clk and the clk pad cell are gone, since core_clk's pin stub is
routed at the width of the first route again.

repair_design judges each net on placement estimates, so a net of 0.24 pF on
a single-drive XNOR read 3.47 ns of slew at sign-off while the ECO saw no
miss. Each round now reads the extraction at 90% of the cells' limits and
buffers those nets first (69 nets and 13 memory inputs in the first round),
and buffers the two register clock pins over 0.15 ns. Slew misses fell from
25 pins to one and clock-pin slew passes.

The shift-mode round repaired hold on the receiver's data pins (36 hold
buffers), and hold now passes in every mode and corner.

Figures
-------

::

   eco: func routed slow setup WNS 0.103 ns, TNS 0.0 ns, hold WNS -0.392 ns      (first round, on run 9's route)
   eco: func routed slow setup WNS 0.189 ns, TNS 0.0 ns, hold WNS 0.089 ns       (second round)
   eco: shift routed slow setup WNS 2.586 ns, TNS 0.0 ns, hold WNS -0.318 ns     (third round)
   eco: 0 markers left by the detailed router                                   (each round)
   SIGNOFF FAIL peccary (not signed off): 23 passed; failed: lvs, parasitics, clocks;
     open: routing, slack, electrical

The failures of lvs, parasitics and clocks are the pending rows of run 9
under which nothing fails any more; those rows are removed.

.. list-table:: Sign-off, run 9 and run 10
   :header-rows: 1

   * - Check
     - Run 9
     - Run 10
   * - slack, setup (slow)
     - -0.659 ns, 6 endpoints
     - -1.670 ns, 11 endpoints
   * - slack, hold (every mode and corner)
     - -0.018 ns func; -0.308 ns shift
     - pass (worst +0.049 ns)
   * - electrical
     - slew at 25 pins, capacitance at 14
     - slew at one SRAM input (0.597 against 0.595 ns), capacitance at three SRAM outputs (up to 70.9 fF against 64)
   * - clocks (clock-pin slew, typical)
     - 184 ps on 2 pins
     - pass
   * - routing
     - three trunk nets open, two Metal2 shorts, 52 ports on TopMetal2
     - 52 ports on TopMetal2 (their bond pads)
   * - parasitics, lvs
     - trunk nets in pieces
     - pass
   * - drc, antenna, crossings, equiv, rtl, gatesim, power, ir
     - pass
     - pass

The project's own checks on the final database: scan shift pass (4 chains
of 1,563, 1,563, 1,563 and 1,562 flops), netlist BIST pass, four-state
reset check pass, EM pass (33.61% of the LEF limit, design limit 38%), IR
pass (0.294% at 1.25 times peak power), utilization 54.1% of the core. The
clock check, now on a whole trunk, fails: insertion delay 4.029 ns (limit
3.5) and skew 1.381 ns (limit 0.6) at the slow corner, Metal2 pin stubs at
minimum width on every trunk net and 12 single-cut Via1 at buffer and
clock-gate pins.

What failed or was not done
---------------------------

Setup got worse: -1.670 ns against -0.659. The worst path leaves the bank
collar's expected bit, whose net of about 0.4 pF ends on a 16-drive buffer.
Each of the three rounds put another strong buffer beside that driver,
since a buffer beside the driver only moves a heavy load, and the shift
round's repair_design then put two single-drive fanout buffers on the
path, which no later round saw. The next ECO splits a heavy net's loads
between buffers at their centres, holds memory pins nearer their limits,
and leaves repair_design out of the last round.

Insertion delay and skew are those of the clock tree stage and were not
worked on in this run; the ECO does not change the tree.
