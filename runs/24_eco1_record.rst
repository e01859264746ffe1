Run 24: ECO 1 signed off with its record
========================================

Run 23's two faults were fixed in the ECO scripts and the plan: the CRC
registers take their reset from a register of the sender with a real reset,
and the bound on rerouted nets counts the nets of the removed cells and
takes its neighbour allowance per added cell. The edit, routing and
finishing stages were run again on the release database, and the level was
signed off with ``--record`` (``signoff run signoff/peccary_eco1.toml
--record -j 8 --out build/signoff/eco1-try2``, at the scripts of commit
9977cd2)::

   PASS  equiv        6 of 6 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 258 s
         note: placement: frozen.except allows 124 changes
         note: clock_tree: frozen.except allows 18 changes
   PASS  rtl          7 of 7 items passed, 1053 s
         note: not a full proof: 5 of 22081 compare points rest on 20000 random cycles (u_core.u_bottom_tracker.distance_q[0][16], ...)
   PASS  lvs          26 of 26 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 1841 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 125 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_bytes=530 power_mw=70.473 setup_slack_ns=0.10294 hold_slack_ns=0.072595
   SIGNOFF PASS peccary_eco1: 31 passed; not applicable: rebuilt, levels, record

The edit stage logged the registers' new reset source and the buffers that
keep release nets within a fanout of 8, two of them now on the sender's
reset net, which took the 16 new loads::

   eco1: u_core.u_result_tx.crc\[0\]$_DFFE_PN0P_ takes reset and scan enable beside u_core.u_result_tx.word\[40\]$_DFFE_PN0P_
   eco1: net15932 took 12 new loads, now behind 2 buffers
   eco1: 19 buffers keep release nets with new loads within a fanout of 8
   eco1: 357 cells added and placed, no release cell moved
   eco1: 586 nets changed, their wires dropped

Frozen figures: 357 cells added, 124 removed, none resized or moved, 923
nets rerouted, against the bounds of 400, 150, 0 and 1,160.

The worst setup endpoints are the release's (0.103 ns on the transform
engine's exponent). Of the ECO's own endpoints, the worst setup slack is
1.840 ns (``active_beam[1]`` to ``crc[13]``, func, slow corner) and the
worst hold slack 0.131 ns (the scan link from ``word[51]`` into ``crc[5]``,
fast corner, the same in func and shift mode).

The EM check on this run's IR analysis passed at 31.99% of the LEF limit
(VDD Metal1, design limit 38%), and the IR check at 0.377% at 1.25 times
peak power (VDD; VSS 0.333%). The clock check, the layer check and the
other own checks run again in the release run (run 25).
