Run 18: make signoff from a clean checkout
==========================================

This run is ``make signoff`` in a fresh clone of commit 45b919f with an
empty ``build/`` folder: synthesis, floorplan, scan, grid, placement, clock
tree, shift-mode hold, routing, the five ECO rounds, finishing, GDS, the
hand-off views, the whole sign-off on 8 jobs and the project's own checks,
in one command (7,218 s on this machine). It shows that the committed files
rebuild run 17's chip.

.. image:: 18_clean_rebuild.png
   :width: 600

The picture is run 17's: ``make signoff`` draws none, and the final
database of this run is byte for byte run 17's (below).

Figures
-------

Stage times (s): synthesis 40, floorplan 6, scan 2, grid 21, placement 200,
clock tree 130, shift hold 26, route 1,244, extraction about 20 a round,
ECO rounds 599, 704, 509, 562 and 522, finishing 198, GDS 243.

::

   final.odb, 7_eco.odb, 7_eco_shift.odb and synth.v: equal byte for byte to run 17's build
   stage inputs of placement, clock tree, shift hold, route and extraction: equal sums to run 17's build
   7_route.spef: equal to run 17's but for its *DATE line
   handoff: wrote the views of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   PASS  slack        60 of 60 items passed
   PASS  lvs          26 of 26 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 1848 s
   OPEN  routing      5 of 6 items passed (top_layer, as in run 17)
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.10365 hold_slack_ns=0.072473 power_mw=48.062 die_area_um2=7.5076e+06
   SIGNOFF OPEN peccary (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
   xcheck: PASS (RTL and synthesized netlist); scan_shift: PASS 4 chains; bist_netlist: PASS
   em_check: PASS worst 31.73% of the LEF limit, design limit 38%
   ir_check: PASS worst rail 0.290% at 1.25 times peak power, limit 2.0%
   clock_check: PASS insertion delay 3.301 ns, skew 0.531 ns and trunk
   utilization: 54.0% of the core in cells and macros
   signoff: verdict OPEN   (make signoff exits non-zero unless the verdict is PASS)

What failed or was not done
---------------------------

* The verdict is OPEN on the routing limit alone, as in run 17.
* ``lock`` was not applicable: the clone stood outside the project's
  folder, where the locked files are not found, so nothing was compared.
  Run 17's sign-off compared them and passed.
* The GDS differs from run 17's in its header's time stamps; the final
  database it is streamed from is the same.
* Each SPEF carries the time of its writing, so its content sum changes
  whenever extraction runs again, and the ECO rounds after it then run
  again even when the routed database is the same.
