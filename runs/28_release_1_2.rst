Run 28: release 1.2
===================

Run 27's layout with scan chains balanced to within one flop: the stitching
now gives the first of the four chains the one flop left over, where it
used to leave the remainder short on the last. A new clone with an empty
build folder ran ``make gds`` at commit 0913b37 (3,978 s in the flow
stages), and at commit 6ec6bb0, which changes no flow input, ``signoff run
signoff/peccary.toml --record -j 8`` ran on that build (2,058 s), with
the own checks beside it and ``make clock-check handoff`` after it. This is
release 1.2.

.. image:: 28_release_1_2.png
   :width: 600

Layout
------

The chains hold 1,577, 1,576, 1,576 and 1,576 flops. Placement closed at
-0.038 ns on estimates, global routing had no overflow, and the detailed
router and every ECO round left no marker. The ``scan_en`` delay took four
cells after the tree and none later (hold slack +0.752 ns on estimates,
+0.303 ns on the first routed extraction, +0.349 ns in the closing shift
round). The func rounds went from -0.253 ns through -0.197 ns to +0.121 ns
of setup on their extractions. Timed on the sign-off's extracted parasitics
with the shift SDC (an own OpenSTA run, not the command's), the worst
``scan_en`` paths have +0.35 ns of hold at the fast corner and +1.44 ns at the slow corner, and
+20.37 ns of setup, at the receiver's scan flops and the transform engine's
clock gate.

Sign-off
--------

::

   PASS  crossings    17 of 17 items passed, 100 s
   PASS  slack        60 of 60 items passed, 228 s
   PASS  routing      5 of 5 items passed, 715 s
   OPEN  mutants      1 of 2 items passed, 1101 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 1139 s
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  lvs          26 of 26 items passed, 2058 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN peccary (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passes but the mutant check, whose result on the unchanged RTL
is run 27's (25 of 30 against a bar of 26, 19 of 20 in control logic), and
which stands open on its ``tool:`` row in ``signoff/pending``. The ``lock``
item is not applicable in the clone, which has no locked limits beside it.
Setup slack is +0.121 ns (func and bist, slow corner), hold slack +0.067 ns
(every mode, fast corner), power 70.04 mW over the block period, and IR
drop 0.330% of the supply (0.412% at 1.25 times peak).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Setup slack
     - +0.192 ns
     - +0.121 ns
   * - Hold slack
     - +0.077 ns
     - +0.067 ns
   * - Power
     - 70.05 mW
     - 70.04 mW
   * - IR drop at 1.25 times peak
     - 0.413%
     - 0.412%
   * - EM share at 1.25 times peak
     - 35.85%
     - 35.82%
   * - Clock insertion and skew
     - 2.893 ns, 0.531 ns
     - 2.875 ns, 0.547 ns
   * - Scan chains
     - 1,577, 1,577, 1,577, 1,574
     - 1,577, 1,576, 1,576, 1,576

Own checks
----------

Every own check passed on the final database: the four-state reset
simulations of the RTL and the synthesized netlist, scan shift through the
four chains, the clock check (insertion 2.875 ns, skew 0.547 ns, every
trunk segment at twice minimum width or more and every trunk via with two
cuts), the layer check, utilization (54.0% finished), the pin map (72
pads), EM at 35.82% of the LEF limit (design limit 38%), IR at 0.412% and
the memory BIST of the final netlist (all twelve SRAMs, 5,366 core cycles).
``make handoff`` listed 17 files in its index. CI (``.ci/run``) passed on
a fresh clone of commit 0913b37 in 486 s, with the mutant item open.
