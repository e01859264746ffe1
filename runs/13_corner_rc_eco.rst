Run 13: ECO timed on the max and min RC corners
===============================================

This run takes the routed database of run 9 (RTL of commit 535404a)
through the three ECO rounds with ``make gds picture-routed`` (flow of
commit 102e08d) and then runs only the timing groups of the sign-off,
``signoff run signoff/peccary.toml --only
parasitics,slack,electrical,antenna``. Against run 12, the extraction
writes the kit's max and min RC corners (the nominal capacitance times 1.12
and 0.88) and the ECO times its slow corner on the first and its fast
corner on the second, repair_design runs in the first func round only, and
the shift round delays only the scan inputs that miss hold, with a delay
cell at each pin. A first attempt with repair_timing in the shift round
stopped in its last round with EST-0104; its shift round had put a 0.86 ns
delay cell on the BIST's expected bit, and the func round after it started
at -1.100 ns.

.. image:: 13_corner_rc_eco.png
   :width: 600

Figures
-------

::

   eco: scan hold pass 1, 272 scan inputs delayed, 375 data endpoints left to func   (first round)
   eco: 328 scan hold delay cells
   eco: func routed slow setup WNS -0.194 ns, TNS -0.7 ns, hold WNS -0.499 ns         (second round, max RC)
   eco: func routed slow setup WNS -0.096 ns, TNS -0.1 ns, hold WNS 0.151 ns          (third round, max RC)
   eco: 9 nets and 0 memory inputs near their limits in the extraction, 9 buffers
   eco: 0 markers left by the detailed router                                        (each round)
   PASS  antenna, parasitics
   FAIL  electrical   28 of 29 items passed (every slew, capacitance and fanout item passes; the pending row has nothing left to cover)
   OPEN  slack        57 of 60 items passed
   figures: setup_slack_ns=0.061392 hold_slack_ns=-0.32001

Setup is met in every mode and corner (+0.061 ns), and slew, capacitance
and fanout pass everywhere. The third round's extraction read -0.096 ns,
which its repair took to +0.057 ns on estimates, and sign-off's extraction
confirms it.

.. list-table:: Timing groups, run 12 and run 13
   :header-rows: 1

   * - Check
     - Run 12
     - Run 13
   * - setup (slow), every mode
     - -0.916 ns, 11 endpoints
     - +0.061 ns
   * - hold, func and bist
     - +0.062 ns
     - met
   * - hold, shift
     - +0.062 ns
     - -0.320 ns (slow), -0.193 (typ), -0.140 (fast), 20 endpoints
   * - electrical
     - capacitance at 1 pin
     - pass

What failed or was not done
---------------------------

Hold misses in shift mode at 20 data inputs of the receiver interface
(worst ``u_rx_if.blank_hold[4]`` to ``u_rx_if.blank_count[4]``, and the
ping request into its synchronizer). In shift mode these flops run on
``clk`` through their clock muxes, so their data paths exist only in that
mode, and the shift round left every data input to the func rounds. The
next run must give the shift round the data inputs whose hold only shift
mode times.

Only the timing groups ran. DRC, LVS, the remaining sign-off checks and
the project's own checks have not run on this database, so run 12 stays the
recorded sign-off and the pending list keeps its figures.
