Run int-7
=========

int-7 is HEAD's ECO, one pass of one round, on the routed database of int-6,
followed by the final report, the GDS and a whole sign-off run. It ran in
int-6's checkout (a clean clone), moved to commit 4c130fd: the commits since
b9064d7 change only the ECO's own scripts, the constraints that sign-off alone
reads (``scan_held.tcl``), the checks' netlist writers and documents, so the
stages up to the routed database are those that ``make`` gives at 4c130fd,
and ``make`` found them up to date. The ECO ran as
``ECO_ROUNDS=1 make do-eco ECO_PASSES=1``, then ``make do-finish do-gds`` and
``signoff run signoff/mwf_chip.toml --record -j 12``. Our own checks ran from
the same make targets in a second clean clone of 4c130fd, on int-7's final
database, beside the GDS and sign-off. The hand-off views were not built.

What int-7 carries against int-6:

- a bound of two ``rx_clk`` periods, not one, on the scan paths from
  ``rx_data`` into the core in func (8def881), so that the chain inputs'
  hold in shift can take delay cells;
- the ECO's test-mode delay cells go in series on a branch until the margin
  is met, with the net's near misses behind them (1df6c19);
- a repair buffer left driving only antenna diodes is taken out (1df6c19);
- the divider's delay cell is chosen on the slow and the fast corner
  together, the falling tree's early branches get a cell each, and the
  falling root's cell is judged over every leaf, ``core_div2_clk`` included,
  with the rising tree's own shift and the insertion limit (1df6c19);
- the test-mode delay cells' dont_touch mark is lifted during later repairs
  (4c130fd), and since 736485f a pass has one round.

Three tries
-----------

The first try was ``make signoff NUM_CORES=8`` with the default two passes of
up to two rounds. Its first round repaired everything in the ECO's view, and
its second round stopped in ``repair_design``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core/g_bank\[5\].u_bank/u_ram/eco_removal_delay_7544723/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core/g_bank\[5\].u_bank/u_ram/port_data\[38\]

The test-mode delay cells of the first round are marked dont_touch so that
later repairs keep them, and the mark also barred the split of a scan data net
that fed one of them. Since 4c130fd the mark is lifted during each round's
repairs, which then keep every buffer. The second try (``ECO_PASSES=1``, so
as to leave time for the sign-off) got through the same first round and
stopped in the detailed route of its second round::

    [ERROR DRT-0073] No access point for u_core/g_lane\[0\].u_lane/hold44958/A (sg13g2_dlygate4sd3_1).

This is the failure of int-6's second ECO, now on a hold cell of
``repair_timing`` rather than on a test-mode delay cell. No first round has
met it. Since 736485f a pass has one round by default, and further repair
goes to the next pass, which starts from a fresh extraction. The third try
ran one pass of one round (``ECO_ROUNDS=1``), which is what HEAD's default
gives with ``ECO_PASSES=1``.

ECO
---

The third try took 49 minutes for its round, and 3 more for the extraction
and check. In the round:

- the divider's delay cell (``dlygate4sd2_1``) moved the ``core_div2_clk``
  registers 0.296 ns later at the slow corner, for 0.371 ns, and 0.128 ns at
  the fast one, for 0.287 ns;
- 11 early branches of the falling tree got a cell each (9 ``buf_4``, 2
  ``buf_2``), and a ``buf_2`` went in front of the falling root. In the ECO's
  view the skew over every leaf went from 0.743 to 0.510 ns slow and from
  0.380 to 0.536 ns fast (int-6's choice, a ``dlygate4sd1_1``, read 0.546 and
  0.489 ns, and 0.562 and 0.617 ns on its final layout);
- ``repair_design`` inserted 360 buffers and the setup repair resized 86
  cells; 6 SRAM inputs and 29 drivers got a buffer for slew and capacitance;
- the test-mode delay step found its worst pin at +0.052 ns after the hold
  repair, since the chain inputs could now take hold cells, and put 257
  delay cells on 257 nets in two steps (int-6: 531 cells in four steps, still
  short);
- no buffer was left driving only antenna diodes;
- 3,478 cells were new or changed and 8,675 nets were routed again; three
  antenna passes on the routed wires left no antenna net.

======================  ============================  ============================
ECO view                before (routed database)      check after the pass
======================  ============================  ============================
setup, func slow        -2.013 ns, 482 endpoints      -0.023 ns, 1 endpoint
hold/removal, shift     -2.849 ns slow, 2,679 ends    -0.145 ns slow (9), -0.060 fast (16)
slew, slow              210 pins over                 16 pins over
capacitance, slow       197 pins over                 4 pins over
antenna nets            185                           0
======================  ============================  ============================

The pass left nothing in its own view after its round's routing. On the
fresh extraction the check then read the misses in the right-hand column,
each on nets that the round had changed and estimated: the lane store net
behind ``_5192_`` (2.721 ns of slew against 2.507), two bank 1 read registers
(up to 425 fF against 300), and the SPI registers' removal from ``spi_cs_n``.
For the last, the ECO's view had the ``spi_cs_n`` pad net, which its delay
cells changed, at 0.159 pF, and the extraction has 0.068 pF. The calibrated
estimate (1.12 times 1.111 at the slow corner) is pessimistic for setup and
optimistic for removal and hold, so the removal path read 0.39 ns slower than
it is::

    ECO view     2    0.1587    0.4515    0.9895    0.9895 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
    extracted    2    0.0680    0.2827    0.9127    0.9127 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
    ECO view     2    0.0488    0.6366    0.7448    1.7343 ^ u_core/u_spi/_3407_/Y (sg13g2_nor2b_1)
    extracted    2    0.0303    0.4051    0.4022    1.3149 ^ u_core/u_spi/_3407_/Y (sg13g2_nor2b_1)

A second pass, which ``make signoff`` runs, starts from that extraction.
Whether its repairs then hold on the extraction after them was not run here.

Sign-off
--------

The GDS was written at 14:21 (final report 4 minutes, fill and seal ring
7 minutes). The whole sign-off run took 41 minutes at 12 jobs and
ends in SIGNOFF OPEN::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  crossings    20 of 20 items passed, 197 s
    PASS  grid         11 of 11 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 317 s
    OPEN  electrical   21 of 37 items passed, 319 s
    OPEN  slack        70 of 81 items passed, 322 s
    PASS  corners      18 of 18 items passed, 326 s
    PASS  constrained  33 of 33 items passed, 585 s
    PASS  clocks       35 of 35 items passed, 594 s
    PASS  sdc          40 of 40 items passed, 635 s
    PASS  exceptions   3 of 3 items passed, 664 s
    PASS  macros       15 of 15 items passed, 760 s
    PASS  power        5 of 5 items passed, 762 s
    PASS  gatesim      22 of 22 items passed, 776 s
    OPEN  routing      5 of 6 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  ir           2 of 2 items passed, 975 s
    PASS  rtl          7 of 7 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  lvs          26 of 26 items passed, 2479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mwf_chip (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

================  ======================================  ======================================
item              int-6 (partial sign-off)                int-7 (whole sign-off)
================  ======================================  ======================================
setup, slow       -0.095 ns, 1 endpoint                   -0.023 ns, 1 endpoint
``rx_ready``      +0.099 ns (ECO check)                   +0.101 ns
chain inputs      -0.242 ns fast, shift hold              met
removal, shift    -0.147 ns slow (SPI)                    -0.145 ns slow (SPI), -0.060 ns fast
hold, shift       chain inputs                            -0.033 ns fast, ``rx_data[12]``
slew, slow        3 pins                                  16 pins
capacitance       6 pins                                  4 pins
parasitics        one net without wires                   met
clocks            met                                     met
grid, ir          met, 3.82 mV                            met, VDD 3.82 mV and VSS 3.14 mV
DRC, LVS          not run                                 DRC met, LVS 26 of 26
================  ======================================  ======================================

Own checks
----------

Every own check of ``make signoff`` but the views' ran on int-7's final
database in the second clone, from 14:09 to about 14:40. Every one passes,
except that the clock-path slew script has no limit to hold to, since the
SDC sets no clock-path transition limit; sign-off's clock-pin slew at the
typical corner is met:

==========================  ==============================================================
check                       result
==========================  ==============================================================
clock tree                  insertion 3.438 ns slow, 1.926 ns fast; skew 0.452 ns slow
                            (2.986 at a bank 2 falling-edge register to 3.438 at a bank 7
                            read register), 0.523 ns fast (1.404 at a ``tx_data``
                            register to 1.926 at bank 4's ``port_data[29]``)
utilization                 52.35%
scan enable                 10,330 SCE pins on ``scan_en`` (the divider's tied low)
signal layers               103,144 routed signal nets, all on Metal5 or below
TopMetal2 spacing           closest 5.00 µm on a run over 50 µm
clock-path slew             no limit in the SDC, so none checked (18,314 tree pins read)
scan shift                  16 of 16 chains
four-state reset            no control output X or Z after reset, RTL and netlist
virus                       ``capture_4``, 143.7 mW, 1.48 times the workload's 96.8 mW
IR at 1.25 x virus          VDD 7.14 mV (0.66%), VSS 6.42 mV (0.59%) at 179.5 mW
BIST                        12 of 12 SRAMs
scan capture                16 of 16 chains equal to the placed netlist
==========================  ==============================================================

The skew went from int-6's 0.562 and 0.617 ns to 0.452 and 0.523 ns, and the
slow insertion from 3.594 to 3.438 ns: the falling root now has a ``buf_2``
rather than int-6's ``dlygate4sd1_1``, the early falling branches have their
cells, and the fast corner's earliest leaves are still the ``core_div2_clk``
registers (1.404 ns), which no single divider cell can align at both corners
(``dlygate4sd2_1`` leaves them 0.16 ns early at fast and 0.075 ns at slow).

Not run
-------

The hand-off views and ``make check-views`` were not built for int-7, and
``make signoff`` as such did not run: the ECO ran one pass, not two, to leave
time for the sign-off run.
