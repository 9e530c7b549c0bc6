Run int-8
=========

int-8 is the second ECO pass that ``make signoff`` would have run on int-7,
run by hand on int-7's result in int-7's checkout, moved to commit 1a1c9c6
(whose ECO scripts are those of 736485f, one round a pass). The script moved
int-7's reports to ``pass_1``, made int-7's ``6_1_fill.odb`` and its three
corner SPEF files the pass's ``5_route`` inputs, and ran ``flow/eco.tcl``, the
extraction and the check as ``do-eco`` does for a second pass, at six
threads. ``make do-finish do-gds`` and ``signoff run signoff/mwf_chip.toml
--record -j 6`` followed. Our own checks ran from the make targets in a
second clone of f6c1022, whose checks are those of 1a1c9c6, on int-8's final
database. The hand-off views were not built.

ECO
---

The pass took 21 minutes, and 2 more for its extraction and check. Its
first steps found little left from int-7: the divider got a second cell (a
``buf_4``, 0.129 ns later at slow, 0.054 ns at fast), one falling branch got
a ``buf_2``, and the falling root was left as it was. ``repair_design``
inserted 43 buffers on 134 nets, the setup repair resized 2 cells, the hold
repair added 6 hold cells, and the test-mode delay step put 20 delay cells
before 39 reset pins. 207 cells were new or changed and 3,398 nets were
routed again; one antenna pass on the routed wires left no antenna net.

======================  ============================  ============================
check of the ECO        after int-7's pass            after int-8's pass
======================  ============================  ============================
setup, func slow        -0.023 ns, 1 endpoint         +0.018 ns
removal, shift slow     -0.145 ns, 9 (``spi_cs_n``)   -0.017 ns, 1 (``spi_cs_n``)
removal, shift fast     -0.060 ns, 16 (``rst_n``)     -0.044 ns, 6 (``rst_n``)
hold, shift fast        -0.033 ns (``rx_data[12]``)   met
slew, slow              16 pins over                  met
capacitance, slow       4 pins over                   1 pin, 310 fF against 300
======================  ============================  ============================

The two removal misses that are left come from the same cause as int-7's.
The ECO's view read both as met, by 0.24 ns and 0.05 ns, because nets that
the repairs only tried to change carry Steiner estimates for the rest of the
pass. The ``spi_cs_n`` pad net read 0.159 pF there and 0.068 pF extracted,
as in int-7, and the ``rst_n`` pad net 0.086 pF against 0.057 pF::

    ECO view     2    0.1587    0.4515    0.9895    0.9895 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
    extracted    2    0.0680    0.2827    0.9127    0.9127 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
    ECO view     2    0.0855    0.1212    0.0663    0.0663 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
    extracted    2    0.0568    0.0880    0.0619    0.0619 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)

Both are pad nets on the south edge. The ``spi_cs_n`` net runs 630 µm on
Metal3 through the empty band between the pad ring and the core, where it has
no neighbours, while the estimate's capacitance per micron is an average for
wires among others. Over
the 7,504 nets of int-7 whose estimate is 50 fF or more, extraction reads
1.153 times the estimate at the median, 0.820 at the 5th percentile and
2.445 at the 99th, so no one scale serves long nets. Since fa8779f the ECO
reads the extraction again after its repairs on every net whose pins, cells
and places are unchanged (``eco_restore_extracted``), and only changed nets
keep estimates. On int-7's layout that brought the SPI removal back from
+0.11 ns in the ECO's view to the -0.145 ns that sign-off reads, and the
delay step then covered it in the test. The capacitance pin is a bank 5 read
register whose net to the lane the pass itself changed, and since f6c1022
``make signoff`` allows a third pass.

Sign-off
--------

The GDS was written at 16:15. The whole sign-off run took 50 minutes at six
jobs and ends in SIGNOFF OPEN, with the same three open groups as int-7::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  crossings    20 of 20 items passed, 139 s
    PASS  grid         11 of 11 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 312 s
    OPEN  electrical   33 of 37 items passed, 314 s
    OPEN  slack        77 of 81 items passed, 316 s
    PASS  corners      18 of 18 items passed, 316 s
    PASS  exceptions   3 of 3 items passed, 1339 s
    PASS  constrained  33 of 33 items passed, 1340 s
    PASS  clocks       35 of 35 items passed, 1340 s
    PASS  sdc          40 of 40 items passed, 1340 s
    PASS  power        5 of 5 items passed, 1426 s
    PASS  macros       15 of 15 items passed, 1434 s
    OPEN  routing      5 of 6 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  gatesim      22 of 22 items passed, 1991 s
    PASS  rtl          7 of 7 items passed, 2199 s
    PASS  mutants      2 of 2 items passed, 2253 s
    PASS  lvs          26 of 26 items passed, 2984 s
    SIGNOFF OPEN mwf_chip (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items are the removal misses and the capacitance pin of the table
above, at each mode that times them, and the ``routing:top_layer`` row, whose
reason starts with 'tool:'. ``rx_ready`` is met by 0.098 ns, setup by
0.018 ns, and the static drop is 3.82 mV on VDD and 3.14 mV on VSS.

Own checks
----------

Every own check of ``make signoff`` but the views' ran on int-8's final
database in the second clone, from 17:03 to 17:27, and every one passes.
The clock-path slew script again has no limit to hold to, since the SDC sets
no clock-path transition limit:

==========================  ==============================================================
check                       result
==========================  ==============================================================
clock tree                  insertion 3.435 ns slow, 1.925 ns fast; skew 0.452 ns slow
                            (2.984 at a bank 2 falling-edge register to 3.435 at a bank 7
                            read register), 0.467 ns fast (1.458 at a ``tx_data``
                            register to 1.925 at bank 4's ``port_data[29]``)
utilization                 52.39%
scan enable                 10,330 SCE pins on ``scan_en`` (the divider's tied low)
signal layers               103,227 routed signal nets, all on Metal5 or below
TopMetal2 spacing           closest 5.00 µm on a run over 50 µm
clock-path slew             no limit in the SDC, so none checked (18,318 tree pins read)
scan shift                  16 of 16 chains
four-state reset            no control output X or Z after reset, RTL and netlist
virus                       ``capture_4``, 143.7 mW, 1.48 times the workload's 96.8 mW
IR at 1.25 x virus          VDD 7.13 mV (0.66%), VSS 6.42 mV (0.59%) at 179.6 mW
BIST                        12 of 12 SRAMs
scan capture                16 of 16 chains equal to the placed netlist
==========================  ==============================================================

The second divider cell took the fast corner's skew from 0.523 to 0.467 ns:
the ``core_div2_clk`` registers, int-7's earliest leaves at fast, now arrive
at 1.458 ns against 1.404 ns.

Not run
-------

The hand-off views and ``make check-views`` were not built for int-8, and
``make signoff`` as such did not run.
