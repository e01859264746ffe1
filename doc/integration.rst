Peccary-DVL integration notes
=============================

Peccary-DVL is delivered as one flat level, ``peccary``, whose top module
``peccary_chip`` already holds the pad ring, the seal ring and the core. You
integrate it as a die: its pads are bonded to the package, and the
receiver, the host and the supplies connect at the board. Ports, pad slots,
registers and the result frame are given in the interface specification.

Hand-off views
--------------

``make handoff`` writes the hand-off into ``build/peccary/handoff`` from the
final database, after ``signoff run signoff/peccary.toml`` has run on it
(the IR and EM reports rest on that run's IR analysis). ``make signoff``
runs the whole chain from a clean checkout. ``index.txt`` lists every file
with its size, checksum and generator, and names the commit and the final
database (by checksum) that it came from and that database's sign-off
verdict.

The hand-off at this revision is release 1.2.1's (``ID`` 0x9D03):
release 1.2's database, with the fill of its GDS drawn again, since
release 1.2's GDS breaks the kit's filler-space rules M2Fil.b to M5Fil.b.
Replace a GDS of release 1.2 with it. The
hand-offs of releases 1.0.1 and 1.1 are rebuilt at commit bc9f4c6, where
``make handoff`` writes release 1.0.1's and ``make handoff-eco1`` release
1.1's, from the ECO level ``peccary_eco1``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Rebuilt by
   * - Layout, written without timestamps, so that a rebuild of the same
       database gives the same checksum
     - ``peccary.gds``
     - ``make gds``, copied by ``make handoff-views``
   * - Abstract
     - ``peccary.lef``
     - ``make handoff-views``
   * - Netlist
     - ``peccary.v``
     - ``make handoff-views``
   * - Timing, one model per corner, with each pin's arcs sorted by
       related pin and timing type so that a rebuild gives the same checksum
     - ``peccary_slow_1p08V_125C.lib``, ``peccary_typ_1p20V_25C.lib``,
       ``peccary_fast_1p32V_m40C.lib``
     - ``make handoff-views``
   * - Parasitics, one file per corner, with a fixed ``*DATE`` line so that
       a rebuild of the same database gives the same checksum. As in
       sign-off, the slow file is written at max RC and the fast at min RC
       (the kit's nominal capacitance times 1.12 and 0.88), and the typical
       file at the nominal model.
     - ``peccary_<corner>.spef``
     - ``make handoff-views``
   * - Constraints
     - ``peccary.sdc``, and ``constraints/func.sdc``, ``shift.sdc`` and
       ``bist.sdc`` for each mode
     - ``make handoff-views``
   * - Pin map: side, slot, pad instance, pad cell, port or supply net,
       direction and bond pad centre of each of the 72 pads
     - ``pin_map.csv``; a copy is committed as ``doc/pin_map.csv``
     - ``make pin-map``, which measures side and slot from the layout and
       fails unless the map agrees with the interface specification's slot
       table and with the committed copy
   * - IR report at 1.25 times peak power: worst drop of each rail in mV and
       % and where, the workload window and its power, the six feed pads of
       each rail
     - ``ir_report.txt``, with ``ir_check.log``
     - ``make handoff``
   * - EM report at 1.25 times peak current: worst share of the LEF DC
       limit for each metal and via layer of each rail and where, against
       38% and 60%, and the lifetime basis
     - ``em_report.txt``, with ``em_check.log``
     - ``make handoff``
   * - Memory BIST of the final netlist at the functional clock, all twelve
       SRAMs: pass and fail map, cycle count and the simulation's lines
     - ``bist_report.txt``, with ``bist_netlist.log``
     - ``make handoff``
   * - Index
     - ``index.txt``
     - ``make handoff``

Each timing model is written in a session that loads only its own corner,
so that the fast model does not carry the slow corner's clock-to-output
delays. The SRAMs' timing and power come from the kit's Liberty views of
the macros, an abstract model whose fast view is given at -55 C where the
cells' is at -40 C; every figure that involves an SRAM pin (slack at a
macro pin, the macros' share of power and supply current) is an estimate
resting on that model.

Clocks and board timing
-----------------------

``clk`` (115.2 MHz) enters at left slot 1 and drives the hand-placed clock
trunk. ``rx_clk`` and ``spi_sck`` are asynchronous to it and to each other.
``res_clk`` is ``clk`` divided by 4 and leaves at right slot 10, and the
result port is timed against it at the pin. The board budgets that the
constraints assume are those of the specification.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
   * - Receiver inputs
     - valid 120 ns after ``rx_clk`` rises at the latest
   * - ``rx_ping``, ``rx_blank``
     - valid 100 ns before the next rising edge of ``rx_clk``
   * - Result outputs
     - valid 15 ns before the next rising edge of ``res_clk``
   * - ``res_ready``
     - valid 15 ns after ``res_clk`` rises at the latest
   * - SPI inputs
     - valid 20 ns after ``spi_sck`` rises at the latest
   * - ``spi_miso``
     - valid 22 ns before the next rising edge of ``spi_sck``
   * - Scan ports, shift mode only, ``clk`` at 20 MHz
     - ``scan_in`` and ``scan_en`` may change from a rising edge of ``clk``
       on and are valid 20 ns after it. ``scan_out`` is valid 20 ns
       before the next rising edge

Every output is an ``sg13g2_IOPadOut16mA`` and is timed into 10 pF. ``irq``
is a level with no clock at the host, bounded to one core period inside the
chip.

Supplies
--------

Each core rail has six pads on fixed slots (slots 3, 9 and 16 of every
side), and the IO supplies have one IOVDD and one IOVSS pad on each side.
All six pads of a rail must be bonded: the grid's IR and EM figures assume
that current enters through every one of them. The grid's EM limit is 38%
of the technology LEF's DC limits at 1.25 times the peak current, which
gives 25 years at a 125 C junction (see the plan).

Size the core supply for the peak, 70.04 mW at the typical corner (run 28),
which is the average over one block period of sustained processing, 61,440
clk cycles in which all four beams run three passes. Release 1.0.1 drew
about 46 mW while idle with its clocks running (45.75 mW while the replicas
were loaded over SPI, run 21), and release 1.2's idle power was not measured. The IR and EM reports give the window that they rest on.

Test modes
----------

Hold ``test_mode`` and ``scan_en`` at 0 in operation and in memory BIST.
Every scan flop's enable is ``scan_en`` itself, so ``scan_en`` at 1 shifts
the flops even with ``test_mode`` at 0. It also makes the SPI logic's
reset-hold flop load its scan input on ``spi_sck`` edges, which can cut SPI
transfers. For scan, set ``test_mode`` to 1, set ``scan_en`` to 1 and shift
the four chains (``scan_in[3:0]`` to ``scan_out[3:0]``) at 20 MHz on
``clk``, and set ``scan_en`` to 0 for each capture. ``scan_en`` is timed like the scan
inputs, so you may move it from a rising edge of ``clk`` on, and it must be
valid 20 ns after that edge. Hold the functional inputs and ``rst_n``
steady while the chains shift and capture. The receiver and SPI flops run
on ``clk`` through their clock muxes in test mode. In operation the scan
outputs are driven low.

Open items
----------

Release 1.2.1 is not signed off. Every sign-off check passes on its final
database but the mutant check, which catches 25 of 30 drawn mutants against
a bar of 26 and stands in ``signoff/pending`` (run 29 of the run records).
Two of its survivors show only when ``scan_en`` rises, which the RTL bench
cannot do in operation, and the scan shift simulation of the final netlist
covers those pins. The other three change nothing at the pins. Every own
check and the hand-off pass. Release 1.2.1 reads ``ID`` 0x9D03 and sends
530-byte frames with a CRC-16 trailer, as release 1.1 does, so a host must
read ``ID`` before it takes frames. Left out, as the README says: the kit's
extra DRC decks, which the sign-off command leaves out of a release of over
10,000 cells, and which ran outside it in 16 overlapping tiles of the
whole die: no filler-space marker, and three items inside the pad and SRAM
cells or where the pad ring joins them (run 29); figures at the SRAMs' pins rest on the macros' abstract
Liberty views and are estimates.
