Run 27: release 1.2 with unbalanced chains
==========================================

Release 1.2 (``ID`` 0x9D03) is release 1.1's design with three RTL
corrections, laid out from synthesis at the level ``peccary``: ring write
addresses that run on across restarts, replica stores taken in core reset,
and an SPI reset-hold flop with asynchronous set and reset. ``scan_en`` is
timed in shift mode and delayed at its pad. This run built the layout in a
clean clone and signed it off with ``--record``.

.. image:: 27_release_1_2.png
   :width: 600

How it was run
--------------

A new clone with an empty build folder ran ``make gds`` at commit 2285c58
through the clock tree. The clone then moved to commit 05fb888, whose only
flow input change is ``constraints/shift.sdc`` (``spi_cs_n`` without an input
delay in shift mode), and ``make gds`` reran from the shift hold stage, so
the database is what a clean build of 05fb888 gives. The last pass of the
stages took 3,496 s with the sign-off of run 26 and bench runs
beside it. At commit ad5d516, which changes no flow input, ``signoff run
signoff/peccary.toml --record -j 8`` ran on that build (1,698 s), with the
own checks beside it, and ``make clock-check handoff`` after it.

Layout
------

Placement closed at -0.038 ns on estimates. Global routing had no
overflow, and the detailed router and every ECO round left no marker. The
``scan_en`` delay took four cells after the tree and none later::

   scan enable: hold slack -0.181 ns, setup slack 23.084 ns
   scan enable: 4 delay cells, hold slack 0.752 ns, setup slack 20.702 ns
   (first shift ECO round, routed extraction)
   scan enable: hold slack 0.307 ns, setup slack 21.308 ns
   (closing shift round)
   scan enable: hold slack 0.327 ns, setup slack 21.247 ns

The func rounds went from +0.010 ns to +0.192 ns of setup. Timed on the
sign-off's extracted parasitics with the shift SDC (an own OpenSTA run, not
the command's), the worst ``scan_en`` paths have +0.333 ns of hold at the
fast corner and +1.441 ns at the slow corner, and +21.24 ns of setup, at
the receiver's scan flops and the transform engine's clock gate.

Sign-off
--------

::

   PASS  slack        60 of 60 items passed, 185 s
   PASS  routing      5 of 5 items passed, 697 s
   FAIL  mutants      1 of 2 items passed, 995 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  lvs          26 of 26 items passed, 1698 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL peccary (not signed off): 26 passed; failed: mutants, crossings; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` item is not applicable in the clone, which has no locked
limits beside it. The crossings failure was the shift-mode entry naming
``spi_cs_n``, which the reset hold cuts off from every register in shift
mode. Without that name the crossing check passes on this build
(``--only crossings``, 17 of 17 items).

The mutant check catches 25 of the 30 drawn mutants, one under the bar.
Its survivors are ``scan_en`` stuck at 0 at its pad and at the
scan-enable pin of the reset-hold flop, both of which show only when
``scan_en`` rises, a clock gate's test pin stuck at 1, a redundant
condition of the result sender, and a second read request at the 24th edge
of a read transfer, which reads the same register again after the answer
has been loaded. A bench on the RTL cannot raise ``scan_en`` in operation,
and the other three change nothing at the pins, so no better test was
found. The command sets aside mutants that show only when an input that
``[[inserted]]`` holds rises at a clock gate's test pin, but not at a scan
flop's, so the item stands in ``signoff/pending`` with a ``tool:`` reason,
and ``make scan-sim``, which shifts through every scan-enable pin of the
final netlist, stands in for those two.

Figures against release 1.1 (run 25):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, every mode (func and bist, slow corner)
     - +0.103 ns
     - +0.192 ns
   * - Hold slack, every mode and corner (fast corner)
     - +0.073 ns
     - +0.077 ns
   * - Power over the block period, typical corner
     - 70.47 mW
     - 70.05 mW
   * - IR drop at 1.25 times peak
     - 0.377% (VDD)
     - 0.413% (VDD; VSS 0.346%)
   * - EM share at 1.25 times peak
     - 31.99% (VDD Metal1)
     - 35.85% (VSS Metal1 rail at the core's right edge)
   * - Clock insertion and skew (own check)
     - 3.294 ns, 0.509 ns
     - 2.893 ns, 0.531 ns
   * - Timed endpoints
     - 48,300
     - 55,036, with every scan enable pin timed in shift mode
   * - Cell area, utilization finished
     - 995,750 um2, 54.1%
     - 993,551 um2, 54.0%
   * - Scan chains
     - 1,563, 1,568, 1,568, 1,568
     - 1,577, 1,577, 1,577, 1,574

Own checks
----------

Every own check passed on the final database: the four-state reset
simulations of the RTL and the synthesized netlist, scan shift through the
four chains, the clock check (every trunk segment at twice minimum width or
more, every trunk via with two cuts), the layer check, utilization, the pin
map (72 pads), EM at 35.85% of the LEF limit (design limit 38%), IR at
0.413% and the memory BIST of the final netlist (all twelve SRAMs, 5,366
core cycles). ``make handoff`` listed 17 files in its index.

Superseded
----------

The floorplan check of CI, run on a fresh clone of the resulting commit,
failed on this layout's chains::

   check_floorplan: FAIL chain lengths 1577 1577 1577 1574 differ by 3

The stitching cut the serpentine into chains of the ceiling of 6,305 / 4
flops, which leaves the remainder short on the last chain whenever the
count is 1 more than a multiple of 4. It now gives the first chains one
flop more than the rest, and run 28 lays the design out again with it.
A ``make signoff`` of this layout was stopped when the fault was found, so
the figures above rest on the ``--record`` run.
