Run 21: power, IR and EM over one block period of sustained processing
=======================================================================

Up to run 20 the sign-off power check averaged the whole ``+test=workload``
run, 0 to 7,965.5 us. The bench's own log shows that the engine is idle for
the first 4,594 us, 58% of that time, while the replicas are written over
SPI::

   [4594.226 us] replica words 0 to 1727 of case workload loaded (1728 written)
   [4611.275 us] ping seen, case workload playing
   [5459.175 us] replica words 1728 to 2047 of case workload loaded (320 written)
   [6734.224 us] case workload finished, 8 frames received so far
   [6777.088 us] ping seen, case workload playing
   [7965.508 us] 9 frames received, 8 matched, 0 checked by header, 4140 SPI transfers

The 48.06 mW of run 19 was therefore an average over mostly idle time, and
the IR and EM checks at 1.25 times it were not checks at 1.25 times the
peak.

Window
------

Sustained operation repeats every block period, the 61,440 cycles in which
256 new samples of every beam arrive. A beam's block starts processing as
soon as its last sample is written, and the four beams' boundaries are
staggered by 15,360 cycles, so one block period that starts at a beam 0
boundary holds the complete processing of one block of each beam (11,980
cycles each, three passes). The workload case plays 960 samples per beam
after its ping, so beam 0's second block completes at sample 768 and beam
3's at sample 960. The window starts on the receiver clock edge that
captures the Q word completing beam 0's second block and ends 61,440 cycles
later. The bench (commit 876774e) prints both ends::

   [6209.400 us] block period of sustained processing starts, beam 0 block 1 complete
   FIGURE peak_from_ns 6209400
   [6332.056 us] frame beam 0 block 1        matches (sample 826 of the replay)
   [6465.901 us] frame beam 1 block 1        matches (sample 890 of the replay)
   [6599.747 us] frame beam 2 block 1        matches (sample 954 of the replay)
   [6733.592 us] frame beam 3 block 1        matches (sample 960 of the replay)
   [6742.699 us] block period of sustained processing ends, 61440 cycles later
   FIGURE peak_to_ns 6742699

All four second blocks are processed and their frames sent inside the
window. The receiver stream ends at sample 960 (about 6,611 us), so the
last 130 us of the window have no ring writes, which lowers the figure by
the small share of the ring's writes. ``[power]`` in
``signoff/peccary.toml`` sets ``from_ns = "peak_from_ns"`` and ``to_ns =
"peak_to_ns"``.

Power, IR and EM
----------------

``signoff run signoff/peccary.toml --only power,ir --out
build/signoff/i17-peak -j 8`` on run 17's final database (the release 1.0
database), then ``scripts/ir_check.py`` and ``scripts/em_check.py`` on that
output::

   PASS  power        5 of 5 items passed, 364 s
           note: activity is counted from 6.2094e+06 to 6.7427e+06 ns of the run's 7.96551e+06
   PASS  ir           2 of 2 items passed, 573 s
   figures: power_mw=70.327
   ir_check: VDD         0.3008%    0.3759%   2.00%  pass  (3.61 mV at clkbuf_0_clk_centre_net_regs (1622.16, 1076.79))
   ir_check: VSS         0.2659%    0.3324%   2.00%  pass  (3.19 mV at ANTENNA_76 (1446, 1701))
   em_check: VDD  Metal1      313362   31.96%  pass  0.1406 mA over 0.44 um at (1654.78, 1077.3) to (1656.015, 1077.3)
   em_check: VSS  Metal1      302936   31.39%  pass  0.1381 mA over 0.44 um at (1638.94, 990.36) to (1639.87, 990.36)
   em_check: PASS worst 31.96% of the LEF limit, design limit 38%

The replica loading phase was measured the same way, with a copy of the
configuration whose window is 0 to 4,594,226 ns (``--only power``, out of
the repository): 45.75 mW.

.. list-table:: Power at the typical corner, func mode, final netlist with extracted parasitics
   :header-rows: 1

   * - Window
     - Total (mW)
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Pads
   * - Replica loading, 0 to 4,594.2 us (run 21)
     - 45.75
     - 22.14
     - 19.93
     - 0.02
     - 0.08
     - 3.58
   * - Whole run, 0 to 7,965.5 us (run 19, before)
     - 48.06
     - 23.03
     - 19.55
     - 0.88
     - 0.71
     - 3.89
   * - Block period, 6,209.4 to 6,742.7 us (run 21, after)
     - 70.33
     - 28.17
     - 24.21
     - 5.71
     - 6.64
     - 5.60

The SRAM figures rest on the kit's abstract Liberty views and are
estimates. Glitch power is not counted, as the activity comes from a
simulation without cell delays.

.. list-table:: IR drop and EM share, before (whole run, run 19) and after (block period, run 21)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - Power, and 1.25 times it
     - 48.06 mW, 60.08 mW
     - 70.33 mW, 87.91 mW
     -
   * - VDD drop at the workload power, at 1.25 times
     - 0.232%, 0.290%
     - 0.301%, 0.376%
     - 1.6%, 2%
   * - VSS drop at the workload power, at 1.25 times
     - 0.190%, 0.237%
     - 0.266%, 0.332%
     - 1.6%, 2%
   * - VDD Metal1, worst segment at 1.25 times
     - 31.73%
     - 31.96%
     - 38%
   * - VSS Metal1
     - 31.39%
     - 31.39%
     - 38%
   * - VDD, VSS Metal2
     - 1.80%, 2.24%
     - 2.50%, 2.86%
     - 38%
   * - VDD, VSS Metal3 to Metal5
     - 5.31%, 3.40%
     - 7.24%, 4.73%
     - 38%
   * - VDD, VSS TopMetal1
     - 2.91%, 5.14%
     - 3.99%, 7.19%
     - 38%
   * - VDD, VSS TopMetal2
     - 2.06%, 2.52%
     - 3.03%, 3.83%
     - 38%
   * - Worst via layer, VDD and VSS (Via1 to Via4)
     - 2.10%, 1.76%
     - 2.06%, 1.71%
     - 38%
   * - TopVia1, TopVia2 (VDD, VSS)
     - 1.40%, 0.79%; 1.17%, 0.91%
     - 1.42%, 1.09%; 1.40%, 1.25%
     - 38%

Power rises by 46%, and the drop and the upper layers follow it, but the
worst Metal1 shares hardly move. The worst VDD segment lies beside the
clock root buffer ``clkbuf_0_clk_centre_net_regs``, 9 um from the nearest
via stack, and carries mostly that buffer's current, which flows in every
cycle whatever the engine does. The worst VSS segment does not change at
all for the same reason. At 31.96% the lifetime on the plan's basis is
3.74 / 0.3196^2 = 36.6 years at 125 C. The EM share stays within the
design limit of 38% and the drop within 2%, so the layout does not change.

Repeatable GDS
--------------

The GDS carried the time at which it was written, so two streams of one
database had equal sizes and different checksums (release 1.0: sha256
23bc42a8c2a51ec7; a later rebuild of the same final database:
333e3269f6fd6080). ``flow/gds.py`` now writes both streams without
timestamps and sorts the fill instances before inserting them, because the
fill tiles finish in any order. Two streams of run 17's final database
written side by side into two folders, and a third from ``make gds`` in the
main build, gave the same file::

   5e90b3fe672a08d0bf1ffd2b8ec54d048612cca4c37d6eb423ab45554dae8b36  g1/final.gds
   5e90b3fe672a08d0bf1ffd2b8ec54d048612cca4c37d6eb423ab45554dae8b36  g2/final.gds
   5e90b3fe672a08d0bf1ffd2b8ec54d048612cca4c37d6eb423ab45554dae8b36  build/peccary/final.gds

The size is 130,475,710 bytes, as before.

Whole sign-off with record
--------------------------

``signoff run signoff/peccary.toml --record -j 6`` at commit 876774e, on
run 17's final database with the GDS written by the new ``flow/gds.py``
(2,609 s on 6 jobs, beside the clean rebuild of run 22). DRC and LVS ran on
the new GDS. ``runs/signoff.csv`` now holds 70.33 mW and the two window
figures; every other figure is unchanged. Then the own checks and the
hand-off ran with ``make -k handoff-views xcheck xcheck-netlist scan-sim
bist-sim em-check ir-check clock-check layer-check utilization pin-map
handoff`` (343 s)::

   PASS  design, size, structure, bench (11), antenna, placement, equiv, crossings (14), grid (11),
         coverage, parasitics, electrical (28), slack (60), corners (15), constrained (26), clocks (27),
         exceptions, sdc (34), power, gatesim (12), macros (19), routing (5), ir, mutants, rtl (7)
   PASS  lvs          26 of 26 items passed, 2141 s
   PASS  drc          3 of 3 items passed, 2600 s   (main deck and density; extra decks left out)
   PASS  goals        3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_peak_from_ns=6.2094e+06 bench_peak_to_ns=6.7427e+06 power_mw=70.327
            setup_slack_ns=0.10365 hold_slack_ns=0.072473 die_area_um2=7.5076e+06
   SIGNOFF PASS peccary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   xcheck: PASS 5000 clk cycles, every control output known after reset      (RTL and synthesized netlist)
   scan_shift: PASS 4 chains of 1563 1563 1563 1562 flops
   bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000
   em_check: PASS worst 31.96% of the LEF limit, design limit 38%
   ir_check: PASS worst rail 0.376% at 1.25 times peak power, limit 2.0%
   clock_check: PASS insertion delay, skew and trunk
   layer_check: PASS no wire or via of a signal or clock net above Metal5
   pin_map: PASS 72 pads, each at the centre of its slot
   handoff_ir: PASS worst rail 0.376% at 1.25 times peak power
   handoff_em: PASS worst share 31.96% of the LEF limit
   handoff_index: PASS 17 hand-off files listed

The power, IR and EM figures of the whole sign-off equal those of the
``--only power,ir`` run above. Timing, clock and layout figures are those
of runs 17 to 20, since the database did not change. The hand-off's IR
report now names its window::

   Window: one block period of sustained processing, 6209.400 to 6742.699 us of the run's 7965.510 us
   (533299 ns, 61,440 clk cycles at 8.68 ns), between the bench's lines FIGURE peak_from_ns 6209400
   and FIGURE peak_to_ns 6742699.

.. image:: 21_peak_power_window.png
   :width: 600

The picture is the final layout as streamed by the new ``flow/gds.py``
(signal metals and seal ring), unchanged from run 20.

What was not run
----------------

The kit's extra DRC decks, as in every release run. No flow stage before
the GDS ran, because the EM and IR figures at the peak left the layout as
it was.
