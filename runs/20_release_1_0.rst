Run 20: release 1.0
===================

This run is the release of the design. First ``make signoff`` ran in a
fresh clone of commit a57a737 with an empty ``build/`` folder: synthesis,
floorplan, scan, grid, placement, clock tree, shift-mode hold, routing, the
five ECO rounds, finishing, GDS, the hand-off views, the whole sign-off on
8 jobs and the project's own checks, in 7,616 s. The clone stood beside
the project's folder, so the locked limits were compared. The clone was
then brought to commit 697fdbc, which changes no flow input (hand-off
scripts, pin map, documents), and on the database that ``make signoff``
had built, ``signoff run signoff/peccary.toml --release -j 12 --out
build/signoff/release`` ran, followed by the own checks and ``make
handoff`` on that release run's output.

.. image:: 20_release_1_0.png
   :width: 600

The picture is the release build's final layout (``make picture-routed``
in the clone).

Figures
-------

Stage times (s): synthesis 42, floorplan 5, scan 2, grid 14, placement
173, clock tree 119, shift hold 26, route 1,165, extraction 21 to 27 a
round, ECO rounds 708, 748, 554, 594 and 587, finishing 190, GDS 210; the
layout took 5,257 s of the 7,616. Release sign-off 2,069 s on 12 jobs,
own checks and hand-off 141 s.

::

   final.odb: equal byte for byte to that of runs 17 to 19 (md5 f6ae7a0d1b866e09b0000bc1cd33599e)

   make signoff (commit a57a737, clean checkout, empty build):
   PASS  lock         2 of 2 items passed
   PASS  lvs          26 of 26 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 2059 s
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS peccary: 30 passed; not applicable: frozen, rebuilt, levels, faults
   xcheck: PASS (RTL and netlist); scan_shift: PASS 4 chains; bist_netlist: PASS
   em_check: PASS worst 31.73%; ir_check: PASS 0.290%; clock_check: PASS; layer_check: PASS
   utilization: 54.0% of the core in cells and macros
   signoff: verdict PASS

   signoff run signoff/peccary.toml --release (commit 697fdbc, on that build):
   PASS  lock, design, size, structure, bench (11), placement, antenna, equiv, crossings (14), parasitics,
         electrical (28 of 28), slack (60 of 60), corners (15), coverage, grid (11), constrained (26),
         clocks (27), sdc (34), exceptions, gatesim (12), power, macros (19), mutants, routing (5 of 5),
         ir, rtl (7)
   PASS  lvs          26 of 26 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 2062 s   (the kit's extra rules not run: a release of over 10,000 cells)
   PASS  goals        3 of 3 items passed   (die_area_um2 7.5076e+06, at most 7.5076e+06)
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.10365 hold_slack_ns=0.072473 power_mw=48.062 die_area_um2=7.5076e+06
   SIGNOFF PASS peccary: 30 passed; not applicable: frozen, rebuilt, levels, faults

   own checks on the release run's output:
   xcheck: PASS 5000 clk cycles, every control output known after reset      (RTL)
   xcheck: PASS 5000 clk cycles, every control output known after reset      (synthesized netlist)
   scan_shift: PASS 4 chains of 1563 1563 1563 1562 flops
   clock_check: PASS insertion delay, skew and trunk   (3.301 ns, 0.531 ns)
   layer_check: PASS no wire or via of a signal or clock net above Metal5
   utilization: 54.0% of the core in cells and macros, against the planned start of 53% (+1.0 points)
   pin_map: PASS 72 pads, each at the centre of its slot
   handoff_pin_map: PASS all 72 pads agree with the interface specification's slot table
   em_check: PASS worst 31.73% of the LEF limit, design limit 38%
   ir_check: PASS worst rail 0.290% at 1.25 times peak power, limit 2.0%
   bist_netlist: PASS memory BIST of all twelve SRAMs, BIST_FAIL 0, BIST_FAIL_MAP 0000
   handoff_bist: PASS all twelve SRAMs, 5366 core cycles
   handoff_index: PASS 17 hand-off files listed

The worst setup and hold endpoints (``scripts/worst_paths.py``) are those
of run 19, path for path.

Hand-off index
--------------

``build/peccary/handoff/index.txt`` of the release build, as written:

::

   Built from commit 697fdbccb4372fa4472c562beed3f218809c9825. Every view comes from final.odb
   (sha256 5eab0f7d53b25cbe) or the GDS streamed from it (final.gds, sha256 23bc42a8c2a51ec7),
   on which the sign-off run gave SIGNOFF PASS (signoff 1.6d, release run).

   File                                    Bytes  sha256 (first 16)  Generator
   peccary.gds                         130475710  23bc42a8c2a51ec7   flow/gds.py (make gds), copied by flow/handoff.tcl
   peccary.lef                            498465  212440ef3f83bf2c   flow/handoff.tcl, write_abstract_lef
   peccary.v                            12596877  9e94e042370e1c3b   flow/handoff.tcl, write_verilog
   peccary.sdc                             17505  87d81f6c3ed041e6   flow/handoff.tcl, write_sdc
   pin_map.csv                              5586  91683778ab0f5086   scripts/pin_map.tcl
   ir_report.txt                            2928  476396cf0c8849e8   scripts/handoff_reports.py ir
   em_report.txt                            5868  b26eb43ffca77ea2   scripts/handoff_reports.py em
   em_check.log                             4396  3405727d5fe5214b   scripts/em_check.py
   ir_check.log                              465  7c46d80405640510   scripts/ir_check.py
   bist_report.txt                          2149  8467cd645313b72f   scripts/handoff_reports.py bist
   bist_netlist.log                          962  68751f2424003f82   scripts/bist_netlist.sh
   peccary_slow_1p08V_125C.lib             37096  e075213c8cfb6e79   flow/handoff.tcl, one session per corner
   peccary_slow_1p08V_125C.spef         64564216  7aafb3670be7fcfb   flow/handoff.tcl, one session per corner
   peccary_typ_1p20V_25C.lib               37092  3298c5f940d4e890   flow/handoff.tcl, one session per corner
   peccary_typ_1p20V_25C.spef           64564216  136414e64671cc68   flow/handoff.tcl, one session per corner
   peccary_fast_1p32V_m40C.lib             37095  cf8150ea35e487c8   flow/handoff.tcl, one session per corner
   peccary_fast_1p32V_m40C.spef         64564216  6482e2e4e50d78e4   flow/handoff.tcl, one session per corner

What failed or was not done
---------------------------

* Nothing failed, and nothing is open: ``signoff/pending`` is empty.
* The kit's extra DRC decks were not run, as the command leaves them out of
  a release of over 10,000 cells (one of them had not ended after an hour
  on this die, with the main, back-end and density decks done).
* ``make signoff`` ran at commit a57a737 and the release run at commit
  697fdbc; the commits between them change the hand-off scripts, the pin
  map and documents, and no input of the flow, so the build was not made
  again for the release run.
* The GDS and the SPEF files differ from earlier builds in their time
  stamps only; the final database they come from is the same.
