Run 23: first sign-off of ECO 1
===============================

Functional ECO 1 (frame check sequence, revision 0x9D02) was made on the
routed database of release 1.0.1 by the stages of the plan's ECO section:
synthesis of the patched RTL, the cones of the 38 changed registers (307
cells), the edit with placement and repair, incremental routing, and the
release's finishing. The level ``peccary_eco1`` was then signed off whole
(``signoff run signoff/peccary_eco1.toml -j 8 --out
build/signoff/eco1-try1``, 2,336 s).

.. image:: 23_eco1_first_signoff.png
   :width: 600

The picture is the ECO's final layout, with each added cell marked by a red
square of 12 um: the CRC logic and the new registers at the result sender
on the right, above the result store, and the ``ID`` change at the register
file in the centre.

Result
------

Timing, the layout checks, DRC, LVS, power, IR, the frozen check and both
faults passed. Equivalence, the RTL comparison and one goal failed, and the
record had no row for the level yet::

   FAIL  equiv        4 of 6 items passed, 1092 s
         fail registers: 16 of 6267 registers' next states differ from the synthesised netlist: u_core.u_result_tx.crc[0], ...
         fail resets: 16 of 6267 registers' resets and sets differ from the synthesised netlist: u_core.u_result_tx.crc[0], ...
   FAIL  rtl          4 of 6 items passed, 1239 s
   FAIL  goals        8 of 9 items passed, 0 s
         fail nets_rerouted: 918 (at most 800)
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_frame_bytes=530 power_mw=70.473 setup_slack_ns=0.1024 hold_slack_ns=0.072621
            die_area_um2=7.5076e+06
   SIGNOFF FAIL peccary_eco1 (not signed off): 28 passed; failed: equiv, rtl, goals, record; not applicable: rebuilt, levels

The frozen figures were 356 cells added, 124 removed, none resized or
moved, and 918 nets rerouted.

CRC registers without their reset
---------------------------------

The edit gave each new register the reset and scan enable of the nearest
register of the result sender. The nearest ones hold the result store's
read data, which has no reset, so their ``RESET_B`` is tied high, and the
16 CRC registers came out with no reset at all. Equivalence and the RTL
comparison both found the 16 registers' resets different, and their next
states with them. The bench and gate-level simulation passed, because a
frame loads the CRC with 0xFFFF before it uses it.

The edit now takes reset and scan enable from the nearest register of the
sender whose ``RESET_B`` is not tied (``word[40]``), and two buffers of
their own carry the reset to the 16 registers.

The RTL comparison also listed 18 registers of the replica multiplier's
address pipeline (``u_replica_mult.addr[1]`` and ``product_addr``) as
unmatched. The release's run of the same check on the same cells matched
them, so this is checked again on the next run.

Rerouted nets over their bound
------------------------------

The first bound, 800, was the 588 nets whose pins the edit changed and the
5 trunk nets, times 1.31, the largest ratio of rerouted to changed nets in
the release's own rounds. The DEF of the final database, compared with the
release's, shows 356 new nets, 233 nets with changed pins, 124 nets of
removed cells and 208 nets whose wires alone changed, 190 of them within
30 um of a new cell. The derivation had left out the nets of the removed
cells, which the check counts, and its neighbour allowance was per changed
net, where the release's rounds also counted the nets of the cells that
their unlocked legalization moved. The plan's ECO section now derives the
bound per added cell (1,160) and keeps the first derivation beside it.

Own checks
----------

On this database: the four-state reset simulation of the patched RTL and of
the patched netlist, scan shift (``PASS 4 chains of 1563 1568 1568 1568
flops``), netlist BIST (``BIST_FAIL 0``), the clock check, the layer check
and utilization (54.1%) all passed. The clock check was run without
``SIGNOFF_OUT``, so it timed the ECO database on the release's extraction
(3.301 ns, 0.531 ns), and its figures do not stand for the ECO (run 25
gives them). EM, IR and the pin map were not run on it.
