Run 29: release 1.2.1
=====================

Release 1.2.1 is release 1.2's final database streamed again with its fill
corrected. Release 1.2's GDS (run 28) breaks the kit's filler-space rules
M2Fil.b to M5Fil.b (0.42 um between fill shapes), which belong to the kit's
extra deck, and the sign-off leaves that deck out on a design of over
10,000 cells. The RTL, constraints and every flow stage before the stream
are unchanged, so release 1.2.1 reads ``ID`` 0x9D03 as release 1.2 does.

On this machine, with an empty build folder, ``make gds`` rebuilt the
chip with the files of commit 2ae9842 (4,871 s in the flow stages, 532 s of
them in the stream), and ``signoff run signoff/peccary.toml --record -j 8``
ran on that build (1,994 s), with the own checks and ``make handoff`` after
it. The picture is the routed layout, drawn by ``make picture-routed``; it
equals run 28's byte for byte.

.. image:: 29_release_1_2_1.png
   :width: 600

The fault
---------

The stream fills each 200 um tile in passes: three of a 3.5 um square at a
5.0 um pitch, then three of a 1.0 um square at a 1.6 um pitch, on Metal1 to
Metal5 (and likewise for Activ with GatPoly and for the top metals). Asked
for the remaining parts, and given no origin, KLayout's ``fill_region``
fits its raster to each part of the free region on its own. Where two
parts meet, two cells of one pass can stand any distance apart, down to
1 nm in a synthetic test of Metal2 routing (1 to 8 such pairs in each
600 um square). The kit's main deck, which the sign-off runs, checks the
metal fill's width and its space to other metal (MnFil.a2, MnFil.c), but
not the space between fill shapes, which only the extra deck checks; the
flow measured none.

The kit's DRC runner, with its main and extra decks and without density,
ran outside the sign-off on two cuts of the layout (scratch runs; neither
script is in the repository):

* the fill layers (datatype 22) and Trans of the whole die, for a stream of
  the same DEF by the previous ``flow/gds.py`` and for the new stream
  (1,498 s and 1,477 s);
* ten 60 um windows with every layer, centred on the ten places where
  release 1.2's stream was found to break the rules, cut from both streams.
  Markers within 3 um of a window's cut edge come from the cut and are not
  counted.

The runner's last line for the previous stream's fill layers::

   ERROR | Violated rules are : {'M2Fil.b', 'M4Fil.b', 'M5Fil.b', 'M3Fil.b'}

and for the new stream's::

   INFO | --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---

.. list-table::
   :header-rows: 1

   * - Markers
     - Previous stream (release 1.2's fill)
     - New stream (release 1.2.1)
   * - M2Fil.b, whole die
     - 97
     - 0
   * - M3Fil.b, whole die
     - 15
     - 0
   * - M4Fil.b, whole die
     - 16
     - 0
   * - M5Fil.b, whole die
     - 1
     - 0
   * - Other rules on the fill layers, whole die
     - 0
     - 0
   * - Any rule in the ten windows, 3 um or more inside the cut
     - 14, all M2Fil.b to M5Fil.b: one pair at each of the ten places and
       one more M2Fil.b pair in one window; three pairs give two markers
     - 0

The previous stream's markers in the windows fall on those places to
within 1 nm, such as M2Fil.b at (426.865, 1721.305) um and M5Fil.b at
(1130.608, 1495.725) um; the extra pair is at (1831.283, 1002.975) um.

The fix
-------

Each pass now fills a scratch cell. Where two of its cells stand closer
than the pattern's own gap (the pitch less the cell: 1.5 um for the large
metal squares, 0.6 um for the small ones), the later one in (bottom, left)
order is dropped, and the next pass fills the free region less the cells
kept, each grown by the pattern's margin. Cells of one pass are then at
least the gap apart and cells of two passes at least the margin, which is
not less than the gap. The fill counts move by less than 0.5% a cell:

.. list-table::
   :header-rows: 1

   * - Fill cell
     - Previous stream
     - New stream
   * - Metal1 large, small
     - 82,650, 229,535
     - 82,421, 230,768
   * - Metal2 large, small
     - 118,521, 233,833
     - 118,398, 232,990
   * - Metal3 large, small
     - 75,741, 217,916
     - 75,720, 217,832
   * - Metal4 large, small
     - 124,710, 296,125
     - 124,569, 295,435
   * - Metal5 large, small
     - 158,940, 180,513
     - 158,922, 179,710
   * - Activ with GatPoly; TopMetal1; TopMetal2
     - 44,566; 26,404; 23,886
     - 44,566; 26,404; 23,886

A second stream of the same DEF with the new script gave the same GDS byte
for byte (sha256 f31e1117af1e58a2).

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    17 of 17 items passed, 130 s
   PASS  slack        60 of 60 items passed, 248 s
   PASS  routing      5 of 5 items passed, 866 s
   OPEN  mutants      1 of 2 items passed, 1391 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 1405 s
   PASS  lvs          26 of 26 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 1994 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF OPEN peccary (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but the mutant check, which stands open on its
``tool:`` row in ``signoff/pending`` with run 28's result (25 of 30 against
a bar of 26, the same five survivors). The ``lock`` item passes here, where
the locked limits lie beside the repository. The 19 recorded figures equal
run 28's to the last digit, so ``runs/signoff.csv`` is unchanged: setup
slack +0.121 ns, hold slack +0.067 ns, power 70.04 mW. The density deck
gives Activ 42.02%, GatPoly 18.10%, Metal1 to Metal5 43.60%, 40.33%,
49.37%, 55.77% and 56.29%, and TopMetal1 53.89%, each within its limits.

Every own check passed: the four-state reset simulations, scan shift
through chains of 1,577, 1,576, 1,576 and 1,576 flops, the clock check,
the layer check, utilization, the pin map (72 pads), EM at 35.82% of the
LEF limit, IR at 0.412% and the memory BIST of the final netlist (5,366
core cycles). The hand-off index lists 17 files, from final.odb (sha256
d6c5dd47a70c7713) and final.gds (sha256 f31e1117af1e58a2).

The extra deck on the whole die
-------------------------------

The kit's extra deck ran by itself (deep mode, two threads each) on 16
tiles of the new stream, a 4 by 4 cut of the die into squares of 705 um
that overlap their neighbours by 40 um, each with every layer (scratch
runs, 627 to 2,372 s a tile; the cutting script is not in the
repository). Each tile's run printed its 292 rules and ended with its run
time. A cut leaves markers
along its edges and in the cells that it clips (wires, vias, fill squares
and cell halves), so the count leaves out markers in the top cell within
3 um of a cut edge (9,145) and every marker in a clipped cell (13,400 in
588 clipped cells); every point of the die lies at least 20 um inside the
cut edges of some tile. What remains:

.. list-table::
   :header-rows: 1

   * - Rule
     - Where
     - Markers
   * - M2Fil.b to M5Fil.b and every other filler rule
     - anywhere, the cut edges and clipped cells included (the filler
       markers that the cut leaves are width markers of clipped squares)
     - 0
   * - Pad.d1R, recommended: pad opening to Activ 11.2 um
     - between each bond pad's opening and the Activ of its I/O cell, 8.1
       um apart (such as 137.86 um against 146.00 um in y)
     - 120 edge pairs
   * - Pad.kR, recommended: no TopVia2 under a pad opening
     - inside the bond pad's own layout (``bondpad_70x70``)
     - 144 in the cell
   * - M2.c1: Metal2 end cap of Via1, 0.05 um
     - inside the SRAM's row decoder cell ``RM_IHPSG13_2P_ROWDEC6``
     - 1 in the cell

The last three lie inside the pad and SRAM cells or where the pad ring
joins them,
which the fill does not touch; the sign-off treats the pads and SRAMs as
black boxes and notes such pad markers without counting them.

Not run
-------

The kit's extra deck on the whole die in one piece: a run with four
threads, started beside the tiles, had not ended when this record was
written. The sign-off's own run leaves the extra rules out, as before.
