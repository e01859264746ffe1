Run 14: clock gates on their own trunk buffers, trunk paths widened
====================================================================

The build folder was empty at the start of this run, so ``make gds
picture-routed`` rebuilt everything from synthesis (RTL of commit 535404a,
flow of commit a40e536), and ``signoff run signoff/peccary.toml -j 12
--record`` ran in full on the result (1,895 s). Against run 13:

* each clock gate stands at the centre of its registers and has a 16-drive
  buffer of its own, fed from the trunk; the trunk drives buffers only;
* the tree builder spaces its buffers up to 400 um apart, where 150 um had
  given the transform engine's gated tree 12 levels;
* finishing widens the trunk paths that the router tapered at the pins and
  doubles the pin vias, moving a via by up to 0.1 um onto the pin where a
  second cut needs it, and takes back any change that adds a router marker,
  checked in a session of its own against the routed layout;
* the ECO's shift round also delays the data inputs of registers that run
  on ``clk`` through a clock mux only in shift mode (32 of its 239 delay
  cells).

.. image:: 14_gate_feed_tree.png
   :width: 600

Figures
-------

Stage times on 8 threads: synthesis 30 s, placement 162 s, clock tree
113 s, routing 1,087 s, the three ECO rounds about 9 minutes each,
finishing 171 s and the GDS 211 s.

::

   clock_check: latest arrival from the clk port 3.120 ns at u_core.u_rx_if.rx_sample_data[10]$_DFFE_PN0P_/CLK
   clock_check: earliest arrival 2.310 ns at u_core.u_sample_ring.ring_read[2][0]$_DFF_P_/CLK
   clock_check: pass insertion delay 3.120 ns, limit 3.5 ns (slow corner, with the late derate)
   clock_check: FAIL skew 0.810 ns, over 0.6 ns
   clock_check: pass core_clk: every one of 4 segments at twice the minimum width or more, every one of 5 vias with two cuts or more
   clock_check: pass clk_branch_net: every one of 31 segments at twice the minimum width or more, every one of 28 vias with two cuts or more
   finish: trunk round 1: 10 tapered paths widened, 15 pin vias and 0 other vias doubled, 0 pin vias left single where a second cut would leave the pin
   finish: trunk round 1: 2 changes with markers around them: {clk_trunk_0_net 19 taper 2 {}} {clk_trunk_0_net 50 pin_via 2 Via1_DC1B}
   finish: trunk round 2: 0 changes with markers around them:
   FAIL  antenna      0 of 1 items passed: clknet_leaf_3_clk_centre_net on Metal3 at u_core.u_fft_engine.u_bank1.u_macro/A_BIST_CLK (ratio 378.18, at most 200.00)
   OPEN  electrical   19 of 28 items passed: fanout 32 at clkbuf_0_u_core.u_lag_lanes.g_one.u_lane.sum_clk/X and 16 at clkbuf_0_u_core.u_spi_regs.u_slave.sck/X (at most 8)
   OPEN  slack        58 of 60 items passed: setup -0.1907 ns in func and bist at the slow corner, u_mbist.u_bank_collar.expected to u_mbist.u_ring_collar.fail[3], 1 endpoint
   OPEN  routing      4 of 6 items passed: Short/Metal2, core_clk and inst:pad_clk at 319.960 377.815 um and 319.960 378.160 um; top_layer as before
   PASS  drc (1,888 s), lvs (1,825 s), parasitics, crossings, equiv, rtl, gatesim, mutants, power, ir, grid, macros
   figures: setup_slack_ns=-0.1907 hold_slack_ns=0.078091 power_mw=47.944
   SIGNOFF FAIL peccary (not signed off): 25 passed; failed: antenna; open: routing, slack, electrical

The project's own checks on this database: EM passes at 32.05% of the LEF
limit (VDD Metal1), IR at 0.290% of the supply at 1.25 times peak power,
utilization is 53.8% of the core, and the clock check passes insertion
delay (3.120 ns) and the whole trunk but fails skew (0.810 ns). The scan
shift and netlist BIST simulations did not run on this database.

.. list-table:: Against run 12, the last full sign-off
   :header-rows: 1

   * - Check
     - Run 12
     - Run 14
   * - setup (slow), func and bist
     - -0.916 ns, 11 endpoints
     - -0.191 ns, 1 endpoint
   * - hold, every mode
     - +0.062 ns
     - +0.078 ns (the shift misses of run 13 are gone)
   * - clock insertion delay
     - 3.896 ns
     - 3.120 ns
   * - clock skew
     - 1.181 ns
     - 0.810 ns
   * - trunk width and cuts
     - 14 narrow stubs, 12 single cuts
     - every segment and via passes
   * - electrical
     - capacitance at 1 pin
     - fanout at 2 clock roots
   * - antenna
     - pass
     - 1 net at a memory's clock pin

What failed or was not done
---------------------------

* Antenna: the clock leaf net at the BIST clock pin of the transform's
  second bank is over the ratio on Metal3 after the ECO's two repair
  rounds; the memory's pins lie along its lower edge, and no diode was
  placed at that pin.
* Fanout: with buffers up to 400 um apart, the tree builder gave the roots
  of two small trees, the lag lane's sum clock and the SPI clock, 32 and 16
  loads.
* Routing: the trunk path widened at the clock pad's input pin overlaps the
  pad's Metal2 obstruction, which the sign-off's router check counts as a
  short; the finishing stage's own check had not seen it, and KLayout's DRC
  of the GDS passed.
* Skew: 0.810 ns against 0.6 ns. The tree builder balances each tree on
  placement estimates, and one branch of 102 registers in the centre region
  comes out 0.5 ns after most sinks on the extraction.
* Setup misses by 0.191 ns at one BIST compare endpoint, which the third
  ECO round had left at +0.185 ns on estimates.

Run 15 takes these on in the ECO: split clock nets over the fanout limit,
buffer memory inputs that the last round's antenna check left over the
limit, delay the early subtrees of the clock tree, and leave the trunk as
routed within 1 um of a pad.
