Run 9: timing ECO, shift hold and fill
======================================

This run takes the RTL of commit 535404a through the whole flow with
``make eco finish gds picture-routed`` (flow of commit 723d6ab, fill of
commit a47de11) and then runs ``signoff run signoff/peccary.toml --record``
in full. The ECO now repairs the routed design in two rounds on fresh
extractions. The run ends with SIGNOFF FAIL, because three clock trunk nets
are open.

.. image:: 09_closure_eco.png
   :width: 600

Causes and fixes
----------------

The ECO of run 8 stopped at DRT-1010. The extractor reorders every net's
wire in place, and the detailed router then reads some of those paths as
diagonal segments. Extraction now runs in a stage of its own, and the ECO
reads its SPEF. The router then completed on the run-8 database.

Sign-off found 44 clock nets without parasitics in run 8, because nets were
named like their trunk and delay buffers. The clock tree stage now names
them apart, so the ECO's timing matches sign-off's.

Two buffers of the left column's delay chain were legalized 560 um away
from it, in the next channel between the ring SRAMs, which added about
0.7 ns at the ring SRAMs' clock pins. Delay chains are now placed at their
head's driver, legalized in each pass, and balanced against the latest
arrival before any delay is added. At the tree, every subtree then arrives
between 2.67 and 3.25 ns (3.80 ns for the ring SRAMs before the fix).

Shift-mode hold is repaired after the tree on the scan data pins (532
buffers, -2.18 ns to +0.29 ns at placement parasitics). Twenty functional
data pins of the receiver still miss hold in shift, where the receiver runs
on clk. The ECO round meant for them stopped at DRT-0206, because the trunk
was already open (below), so it is not in the chain.

The trunk rule no longer asks for a double-cut Via1, and the router left
no marker (13 in run 8). The layout stream fills Activ, GatPoly and every
metal in tiles, and every density rule passes.

Figures
-------

::

   route: global route repair slow setup WNS -0.006 ns, TNS -0.0 ns, hold WNS -0.766 ns
   route: 0 markers left by the detailed router
   eco: func routed slow setup WNS 0.103 ns, TNS 0.0 ns, hold WNS -0.392 ns
   eco: func routed slow setup WNS 0.097 ns, TNS 0.0 ns, hold WNS 0.084 ns    (second round)
   eco: 0 markers left by the detailed router
   SIGNOFF FAIL peccary (not signed off): 21 passed; failed: antenna, drc, parasitics, record;
     open: routing, lvs, slack, clocks, electrical

The failures of antenna, drc and record are the pending rows of run 8 under
which nothing fails any more. Those rows are removed.

.. list-table:: Sign-off, run 8 and run 9
   :header-rows: 1

   * - Check
     - Run 8
     - Run 9
   * - slack, setup (slow)
     - -0.947 ns, 45 endpoints
     - -0.659 ns, 6 endpoints
   * - slack, hold in func
     - -0.385 ns slow, -0.347 ns fast
     - -0.018 ns slow, one endpoint
   * - slack, hold in shift
     - -2.28 ns, 212 endpoints
     - -0.308 ns, 20 endpoints
   * - electrical
     - slew at 140 pins, capacitance at 45
     - slew at 25 pins, capacitance at 14
   * - clocks (clock-pin slew, typical)
     - 170 ps on 7 pins
     - 184 ps on 2 pins
   * - routing
     - 13 markers, one VSS short
     - three trunk nets open, two Metal2 shorts at the clk pad
   * - antenna
     - 36 nets
     - pass
   * - crossings, equiv, rtl
     - fail (no entries)
     - pass
   * - drc
     - density and M1.b fail
     - pass, with the extra decks left out as at a release
   * - lvs
     - 4 shorts
     - 3 opens (the trunk nets)

The project's own checks on the final database: scan shift pass (4 chains
of 1,563, 1,563, 1,563 and 1,562 flops), netlist BIST pass (all twelve
SRAMs), four-state reset check pass, utilization reported. The clock check
fails with an insertion delay of 3.518 ns and a skew of 1.078 ns, but those
figures rest on the sign-off SPEF, in which the three open trunk nets have
only partial parasitics, so they are not a measurement of the tree. It also
finds 12 single-cut Via1 at trunk buffer pins, where finishing could not fit
a second cut, and three Metal2 pin stubs at minimum width.

What failed or was not done
---------------------------

The first ECO round's detailed route ripped up parts of three trunk nets
and left each in pieces, with no router marker and no error. The
extraction of that round shows it (for example, a 72 um piece of Metal4
missing between 1,159 and 1,231 um on clk_trunk_0_net), and sign-off's
routing, parasitics and LVS checks all report it. The ECO must keep the
trunk's wires untouched or route the trunk again and check its pieces
before finishing. No fix was run in this session.

The two Metal2 shorts between core_clk and the clk pad cell, the setup
misses in the memory BIST's compare path, and the slew and capacitance
misses at the SRAM pins were not worked on. The shift-mode ECO round is
written (``make eco-shift``) but not in the chain.
