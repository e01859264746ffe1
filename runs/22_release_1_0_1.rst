Run 22: release 1.0.1
=====================

Release 1.0.1 keeps the layout of release 1.0 and signs it off with the
power, IR and EM figures of one block period of sustained processing (run
21), with a GDS that repeats byte for byte. Three runs make it up, each
from a clean checkout with an empty build folder.

.. image:: 22_release_1_0_1.png
   :width: 600

The picture is the final layout streamed by ``make gds`` in the clean
rebuild, the same file as run 21's picture.

First clean rebuild, commit 876774e
-----------------------------------

``make signoff`` at commit 876774e (the bench window, the ``[power]``
window and the GDS writer) rebuilt the chip in 7,828 s, 5,522 s of them in
the flow stages. The final database equals runs 17 to 21's byte for byte
(md5 f6ae7a0d1b866e09b0000bc1cd33599e), and the GDS has the checksum of run
21's streams (sha256 5e90b3fe672a08d0). The verdict failed on the record
alone, because that commit still held release 1.0's ``runs/signoff.csv``::

   FAIL  record       16 of 18 items passed, 0 s
         listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_peak_from_ns, bench_peak_to_ns
         power_mw: 70.327, recorded as 48.062 (within 0.961)
   SIGNOFF FAIL peccary (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record of run 21 was committed after that checkout was taken (commit
6e911a7). The run was started too early in the order, so it does not
count for the release. Every own check and the hand-off passed on it.

Release run on that build, commit 6e911a7
-----------------------------------------

``signoff run signoff/peccary.toml --release -j 6 --out
build/signoff/release`` at commit 6e911a7 on the first rebuild's build
(1,982 s)::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_peak_from_ns=6.2094e+06 bench_peak_to_ns=6.7427e+06 power_mw=70.327
            setup_slack_ns=0.10365 hold_slack_ns=0.072473 die_area_um2=7.5076e+06
   SIGNOFF PASS peccary: 30 passed; not applicable: frozen, rebuilt, levels, faults

Second clean rebuild, commit 6e911a7
------------------------------------

``make signoff`` at commit 6e911a7, which holds run 21's record, in a new
clean checkout with an empty build folder: 7,686 s, 5,210 s of them in the
flow stages. The final database again equals runs 17 to 21's byte for byte
(md5 f6ae7a0d1b866e09b0000bc1cd33599e), and the GDS is the same file as
run 21's and the first rebuild's, so the checksum in the hand-off index now
repeats::

   5e90b3fe672a08d0bf1ffd2b8ec54d048612cca4c37d6eb423ab45554dae8b36  first rebuild (commit 876774e)
   5e90b3fe672a08d0bf1ffd2b8ec54d048612cca4c37d6eb423ab45554dae8b36  second rebuild (commit 6e911a7)

Its sign-off, and the release run started on its build as soon as the GDS
was written (``signoff run signoff/peccary.toml --release -j 6 --out
build/signoff/release``, 2,145 s), both gave::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_peak_from_ns=6.2094e+06 bench_peak_to_ns=6.7427e+06 power_mw=70.327
            setup_slack_ns=0.10365 hold_slack_ns=0.072473 die_area_um2=7.5076e+06
   SIGNOFF PASS peccary: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks and the hand-off of ``make signoff`` on that build::

   xcheck: PASS 5000 clk cycles, every control output known after reset      (RTL and synthesized netlist)
   scan_shift: PASS 4 chains of 1563 1563 1563 1562 flops
   bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000
   em_check: PASS worst 31.96% of the LEF limit, design limit 38%
   ir_check: PASS worst rail 0.376% at 1.25 times peak power, limit 2.0%
   clock_check: PASS insertion delay, skew and trunk
   layer_check: PASS no wire or via of a signal or clock net above Metal5
   utilization: PASS reported      (54.0% of the core)
   pin_map: PASS 72 pads, each at the centre of its slot
   handoff_pin_map: PASS all 72 pads agree with the interface specification's slot table
   handoff_ir: PASS worst rail 0.376% at 1.25 times peak power
   handoff_em: PASS worst share 31.96% of the LEF limit
   handoff_bist: PASS all twelve SRAMs, 5366 core cycles
   handoff_index: PASS 17 hand-off files listed

The hand-off index names commit 6e911a7, final.odb sha256 5eab0f7d53b25cbe
and final.gds sha256 5e90b3fe672a08d0.

.. list-table:: Release 1.0 against release 1.0.1
   :header-rows: 1

   * - Figure
     - 1.0 (run 20)
     - 1.0.1 (run 22)
   * - Power window
     - whole run, 0 to 7,965.5 us
     - one block period, 6,209.4 to 6,742.7 us
   * - Power, typical corner
     - 48.06 mW
     - 70.33 mW
   * - Worst IR drop at 1.25 times the power
     - 0.290% (VDD)
     - 0.376% (VDD)
   * - Worst EM share at 1.25 times the current
     - 31.73% (VDD Metal1)
     - 31.96% (VDD Metal1)
   * - Setup, hold
     - +0.104 ns, +0.072 ns
     - +0.104 ns, +0.072 ns
   * - GDS sha256
     - 23bc42a8c2a51ec7, and another value on each rebuild
     - 5e90b3fe672a08d0 on every rebuild

What was not run or stays open
------------------------------

* The kit's extra DRC decks, which the command leaves out of a release of
  over 10,000 cells.
* Only the GDS was made repeatable. The SPEF files of the hand-off carry the
  time they were written in their ``*DATE`` line, so their checksums change
  with each rebuild (fast corner: 6d4bc4b83cf0a408 in the first rebuild,
  736fe93c7f2e624f in the second, both 64,564,214 bytes).
* SRAM figures rest on the kit's abstract Liberty views and are estimates,
  and power leaves out glitches.
