Run 8: first full pass to GDS and the whole sign-off
===================================================

This run takes the run-7 floorplan through scan, clock tree, routing, finish
and GDS with ``make route`` and the finish and GDS scripts, then runs
``signoff run signoff/peccary.toml`` in full on the result. The RTL is that of
commit 535404a, and the flow is that of commit 7d161a4. The timing ECO stage
(``flow/eco.tcl``) did not complete, so the final database is the routed one
with fill.

.. image:: 08_first_full_pass.png
   :width: 600

Causes found on the way
-----------------------

The first route stalled in antenna repair for over 40 minutes. The scan
enable reached all 6,256 scan flops as one net from its pad, because every
mode holds ``scan_en`` by case analysis and repair never saw it. Placement
now lifts the case for its repair (1,377 buffers in 258 nets in all), and
the floorplan check fails any non-clock net with more than 16 pins (review
row T4). Antenna repair then took three rounds of seconds each.

Global-route parasitics gave -0.953 ns of setup, mostly weak drivers of long
nets in the result sender's header register. Setup repair at global route
brought it to +0.082 ns. Hold repair at that point rerouted after every
buffer and had not finished 756 endpoints after 20 minutes, so it was taken
out and left for the ECO.

The hold check of the result outputs timed a change at the very ``res_clk``
edge (-0.94 ns). The outputs change one clk period after that edge, which
the testbench asserts, so the hold multicycle is now three launch periods.

The detailed router kept 13 markers from round 17 on. A first route of 64
rounds ended with 12 after two hours and then lost its database to a Tcl
error in the wire-length report. The route stage now saves its database
right after the router and stops after 20 rounds.

The Verilog netlist and the SPEF named some nets like the hand-placed clock
buffers that drive them, which the readers took for instance pins (44 clock
nets without parasitics). The finish stage now renames 58 such nets.

Figures
-------

::

   route: global route overflow 0 (worst gcell 0 horizontal, 0 vertical)
   route: global route slow setup WNS -0.953 ns, TNS -55.3 ns, hold WNS -0.506 ns
   route: global route repair slow setup WNS 0.082 ns, TNS 0.0 ns, hold WNS -0.506 ns
   route: 13 markers left by the detailed router
   utilization: 53.6% of the core in cells and macros, against the planned start of 53% (+0.6 points)
   scan_shift: PASS 4 chains of 1563 1563 1563 1562 flops

.. list-table:: Sign-off of run 8
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions
     - pass (mutants 27 of 30 and 19 of 20 caught)
   * - structure, placement, grid, macros, parasitics, corners, gatesim, power, ir
     - pass, so their pending rows were removed
   * - slack
     - setup -0.947 ns (func, slow, 45 endpoints); hold -0.385 ns slow and
       -0.347 ns fast (func); shift hold -2.28 ns on ``scan_in``
   * - electrical
     - slew at 140 pins (worst 4.58 ns against 2.51), capacitance at 45
       pins (worst 497 fF against 300), slow corner
   * - clocks
     - clock-pin slew 170 ps against 150 at typical on 7 of 6,251 pins
   * - routing
     - 13 Metal1 markers at the clock trunk's pins and one VSS short; the
       bond pads' own TopMetal2 terminals counted as 52 nets above Metal5
   * - antenna
     - 36 nets over the ratio (worst 306 against 200)
   * - crossings
     - 185 crossings without a ``[[crossing]]`` entry
   * - equiv, rtl
     - fail, because the scan that placement adds is not declared under
       ``[[inserted]]``
   * - lvs
     - 4 shorts at the trunk buffers' pins, 25 of 26 items pass
   * - drc
     - 883 pad-rule items (Pad.fR), 7 M1.b at the trunk pins, and density
       misses on Metal1 to Metal4, Activ and GatPoly

What failed or was not done
---------------------------

The ECO stage stopped in its detailed route with DRT-1010 (non-orthogonal
wires on 2,404 rerouted nets), so no repair ran after routing. Slew,
capacitance, hold and the remaining setup misses therefore stand as routed.
The trunk markers come from the double-cut Via1 that the trunk rule asks
for at buffer pins; the rule should leave Via1 single and let the finish
stage double it where it fits. Shift-mode hold is never repaired, because
every stage times the functional mode only. One extra DRC deck had not
finished after 60 minutes, so the run had given no verdict and written no
``runs/signoff.csv`` when this record was written, and the IR script (1.25
times peak) had no report to read. The IR logs give 0.23% on VDD and 0.21%
on VSS at the workload's power. The EM script passed at 34.74% of the LEF
limit, the scan shift and netlist BIST simulations passed on the final
netlist, and the clock check failed (insertion 4.041 ns at the ring SRAMs'
clock pins, skew 1.237 ns).
