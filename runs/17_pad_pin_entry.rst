Run 17: the clock trunk enters the clock pad on its Metal3 pin shape
====================================================================

This run takes run 16's ECO database (``7_eco_4``, RTL of commit 535404a,
route of run 14) through the finishing stage of commit 326b080 with
``make finish gds picture-routed`` and runs the whole sign-off with
``signoff run signoff/peccary.toml -j 12 --record`` and the pending list
of this commit (the routing row alone). Against run 16, finishing removes
the router's 0.72 um Metal2 stub at minimum width on the clock pad's
0.29 um Metal2 pin, and the Metal2-to-Metal3 via beside the pad, and runs
the trunk's 0.40 um Metal3 path on to end flush with the pin's Metal3
shape at the pad's edge (319.71 um), 1.71 um clear of the pad's Metal3
obstruction. The router's checker found no new marker in a 2 um box round
the change. Nothing else in the layout changed: the ECO stages did not run
again.

.. image:: 17_pad_pin_entry.png
   :width: 600

Close-up of the change (``make picture-clock-pad``, x 314 to 326 um,
y 372 to 384 um): the pad's Metal3 (green) and Metal2 (blue) obstructions
end at 318 and 320 um; the pin's Metal2 runs in from the left, and the
trunk's Metal3 starts on the pin's Metal3 shape at the pad's edge.

.. image:: 17_clock_pad.png
   :width: 400

Figures
-------

Finishing 151 s, GDS 178 s, sign-off 1,616 s on 12 jobs.

::

   finish: core_clk enters the pad's Metal3 pin at (319.910, 378.000) um; the Metal2 stub from (319.920, 378.000) and the via at (320.640, 378.000) removed
   finish: trunk round 1: 10 tapered paths widened, 15 pin vias and 0 other vias doubled, 0 pin vias left single where a second cut would leave the pin
   finish: trunk round 2: 0 changes with markers around them
   PASS  lock, design, size, bench, structure, antenna, placement, equiv, grid, parasitics, crossings,
         electrical (28 of 28), corners, slack (60 of 60), coverage, clocks, constrained, sdc, exceptions,
         gatesim, power, macros, mutants, ir, rtl, goals
   PASS  lvs          26 of 26 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1609 s   (591 KLayout rules and density)
   OPEN  routing      5 of 6 items passed: top_layer, 52 nets on their bond pads' TopMetal2 terminals
   figures: setup_slack_ns=0.10365 hold_slack_ns=0.072473 power_mw=48.062 die_area_um2=7.5076e+06
   SIGNOFF OPEN peccary (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   clock_check: pass insertion delay 3.301 ns, limit 3.5 ns (slow corner, with the late derate)
   clock_check: pass skew 0.531 ns, limit 0.6 ns
   clock_check: pass core_clk: every one of 3 segments at twice the minimum width or more, every one of 4 vias with two cuts or more
   clock_check: pass clk_trunk_0_net, clk_trunk_1_net, clk_branch_net, clk_upper_repeater_net: every segment at twice the minimum width or more, every via with two cuts or more
   clock_check: PASS insertion delay, skew and trunk
   em_check: PASS worst 31.73% of the LEF limit, design limit 38%          (VDD Metal1)
   ir_check: PASS worst rail 0.290% at 1.25 times peak power, limit 2.0%
   xcheck: PASS 5000 clk cycles, every control output known after reset   (RTL and synthesized netlist)
   scan_shift: PASS 4 chains of 1563 1563 1563 1562 flops
   bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000
   utilization: 54.0% of the core in cells and macros, against the planned start of 53% (+1.0 points)

``make clock-check-bad`` fails on its damaged trunk, as it must, on this
database. ``make handoff`` wrote the LEF, netlist, SDC, GDS and each
corner's Liberty and SPEF from it, one session a corner. The figures in
``runs/signoff.csv`` are those of run 16, within its 2%.

What failed or was not done
---------------------------

* ``routing`` stays open on the locked top layer of Metal5, which counts
  the bond pads' TopMetal2 terminals; the pending row says why the limit
  misstates the requirement for a padded die. This is the only open item,
  so the verdict is SIGNOFF OPEN, not PASS.
* The kit's extra DRC decks were left out (``extra_rules = false``), as in
  every run since run 9.
* The clock check's arrivals use this run's slow-corner extraction; its
  insertion delay fell by 1 ps from run 16 with the via gone.
