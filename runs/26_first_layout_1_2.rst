Run 26: first layout of release 1.2
===================================

Release 1.2's RTL (ECO 1's frame check sequence folded in, the ring write
addresses running on across restarts, replica stores taken in core reset,
and the SPI logic armed after the chip reset by a flop in ``clk`` behind a
two-flop synchronizer) was laid out from synthesis with ``make gds`` in the
working build, with ``scan_en`` timed in shift mode, and signed off with
``signoff run signoff/peccary.toml --record -j 6``. Its record was not kept,
since the RTL changed again before the run ended (see below).

.. image:: 26_first_layout_1_2.png
   :width: 600

Layout
------

Placement met func setup on estimates (+0.672 ns, 51% utilization), and
global routing had no overflow. The ``scan_en`` delay at its pad took three
cells after the tree and one more in the first shift ECO round::

   scan enable: hold slack -0.189 ns, setup slack 25.006 ns
   scan enable: 3 delay cells, hold slack 0.759 ns, setup slack 22.228 ns
   (first shift ECO round, routed extraction)
   scan enable: hold slack -0.089 ns, setup slack 22.925 ns
   scan enable: 1 delay cells, hold slack 0.174 ns, setup slack 22.246 ns
   (closing shift round)
   scan enable: hold slack 0.262 ns, setup slack 22.006 ns

The routed extraction took 0.85 ns of the placement estimate's hold margin,
which the ECO round made up. The three func rounds went from -0.351 ns to
+0.240 ns of setup.

Sign-off
--------

Twenty-five groups passed, with setup +0.240 ns (func, slow), hold +0.070 ns
(shift, fast), 69.98 mW over the block period and 0.334% of IR drop at 1.25
times peak. Four failed::

   FAIL  crossings    16 of 17 items passed, 132 s
         fail unlisted/shift: 2257 crossings with no [[crossing]] entry: res_ready (asynchronous) to
         u_core.u_result_tx.ready_captured (clk), rst_n (asynchronous) to u_core.u_spi_regs.u_slave.write_transfer (clk), ...
   FAIL  routing      4 of 5 items passed, 743 s
         fail rules/Metal_Spacing/Metal2: 1 ...: clk_branch_net and net19141 at 1222.850 1233.960 um
   FAIL  rtl          5 of 6 items passed, 1363 s
         fail registers: 18 of 6724 registers' next states differ from the RTL: u_core.u_replica_mult.addr[1][0], ...
   FAIL  drc          3 of 4 items passed, 1811 s
         fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1222.85, 1233.96) in peccary_chip,
         (1984.80, 1934.69) in peccary_chip

Every own check passed on the final database: the four-state reset
simulations of the RTL and the synthesized netlist, scan shift through four
chains of 1,577 flops, the clock check, the layer check, utilization and
the pin map.

Causes and what followed
------------------------

* With ``scan_en`` timed rather than held in shift mode, the crossing
  search follows the functional data inputs there, which the shift SDC
  false-paths as held by the tester. The configuration now lists them, with
  ``rst_n``, as held in shift mode.
* Synthesis packs the replica multiplier's address delay line (eight
  stages of 9 bits, no reset) into two 36-bit words, and the RTL comparison
  paired two stages wrongly. The configuration lists those registers as
  retimed, so what they feed rests on the random runs.
* The Metal2 markers are of two kinds. At (1222.85, 1233.96) the finishing
  stage had widened a tapered trunk path of ``clk_branch_net`` at a pin, and
  the widened path's end lies 0.18 um from ``net19141``, which was routed
  before the widening. The router's rule check, which the finishing stage
  runs around each change, does not report it. At (1984.80, 1934.69) a pin
  stub of ``net15306`` has a 5 nm jog, a notch that the kit's deck finds
  and the router's check does not.
* Reading the SPI mend against the interface specification showed a case
  that it missed: a transfer whose ``spi_cs_n`` falls inside the chip reset
  and that has no edge before the release was counted once the arming flop
  set. The SPI logic's reset hold became a flop with asynchronous set and
  reset (run 27), and the bench gained that case.
