Run int-9
=========

int-9 is ``make signoff NUM_CORES=8`` on a clean clone, started at 15:37 on
commit 1a1c9c6. Two commits were pulled into the clone before its ECO began,
while the flow was routing: fa8779f (the ECO reads the extraction again after
its repairs) and f6c1022 (up to three ECO passes), with documents up to
2cd430b. The stages up to the routed database do not read the files that
those commits change, and they repeat int-6's: the detailed route's
violations and wire length after each iteration are those of int-6's log.
Our own checks ran from the make targets in a second clean clone of f6c1022,
on int-9's final database, beside its GDS, views and sign-off.

ECO
---

The flow reached the routed database at 17:01, and the three ECO passes took
65, 41 and 40 minutes with their extractions and checks.

==========================  =======================  =======================  =======================
check after the pass        pass 1                   pass 2                   pass 3
==========================  =======================  =======================  =======================
setup, func slow            -0.056 ns, 1 endpoint    +0.078 ns                +0.085 ns
hold and removal, slow      met                      met                      met
hold and removal, fast      -0.043 ns, 5 endpoints   +0.002 ns                +0.002 ns
slew, slow                  7 pins over              met                      met
capacitance, slow           4 pins over              3 pins over              1 pin, 309.5 fF
cells new or changed        3,529                    366                      119
nets routed again           8,792                    3,886                    1,308
==========================  =======================  =======================  =======================

The first pass starts from the same routed database as int-7's, so the two
compare the ECO of 736485f with that of fa8779f. With the extraction read
again after the repairs, the test-mode delay step saw its worst pin at
-0.104 ns, where int-7's view had +0.052 ns, and put 272 delay cells on 272
nets in three steps. The slow-corner removal from ``spi_cs_n``, which int-7's
first pass left at -0.145 ns, is met after int-9's first pass:

===================  ===================================  ===================================
after pass 1         int-7 (reads estimates)              int-9 (reads the extraction again)
===================  ===================================  ===================================
removal, slow        -0.145 ns, 9 endpoints               met
hold, fast           -0.060 ns, 16 endpoints              -0.043 ns, 5 endpoints
slew and cap, slow   16 and 4 pins                        7 and 4 pins
===================  ===================================  ===================================

Each capacitance pin left after a pass sits on a net that the pass itself
changed, and so read its Steiner estimate until the extraction after it. The
one left after the third pass is a repair buffer, ``u_core/place38786``, at
309.5 fF against 300 (313.5 fF after the second pass). Its net and the other
two of the second pass (bank 5's ``read_word[38]`` register at 311 fF, also
the one left by int-8, and ``u_core/place38667``) read about twice their
estimate on extraction.

Sign-off
--------

``make signoff`` wrote the final report at 19:36, the GDS at 19:44 and the
views at 19:48, and started its sign-off run. That run was stopped after
12 minutes, for two faults of the checkout rather than the layout. Its
``signoff/pending`` was f6c1022's, whose slack row still held int-8's
removal misses, and int-9 meets every slack item, so the slack group failed
on the stale row::

    FAIL  slack        81 of 82 items passed, 345 s
            fail pending/*: nothing fails under the pending row mwf_chip:slack: remove the row

and the clone had no lock folder beside it (``N/A lock``). The pending rows
were brought to int-9 (808930b: the slack and views rows removed, the
electrical row at int-9's pin), the lock folder was put beside the clone, and
the sign-off run was repeated on the same layout as ``signoff run
signoff/mwf_chip.toml --record -j 14``, from 20:01 to 20:45::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 17 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  grid         11 of 11 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  crossings    20 of 20 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 322 s
    OPEN  electrical   33 of 37 items passed, 325 s
    PASS  slack        81 of 81 items passed, 329 s
    PASS  corners      18 of 18 items passed, 332 s
    PASS  macros       15 of 15 items passed, 346 s
    PASS  constrained  33 of 33 items passed, 515 s
    PASS  clocks       35 of 35 items passed, 515 s
    PASS  exceptions   3 of 3 items passed, 516 s
    PASS  sdc          40 of 40 items passed, 516 s
    PASS  gatesim      22 of 22 items passed, 633 s
    PASS  power        5 of 5 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 925 s
    OPEN  routing      5 of 6 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1113 s
    PASS  rtl          7 of 7 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1980 s
    PASS  lvs          26 of 26 items passed, 2594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mwf_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met by 0.085 ns and hold by 0.0015 ns (shift and capture, fast, at
the link receiver's ``taken_toggle``), ``rx_ready`` by 0.099 ns, and the
static drop is 3.82 mV on VDD and 3.15 mV on VSS. The open items are the
capacitance pin at each mode that times it and the ``routing:top_layer``
row, whose reason starts with 'tool:'.

===================  ==================================  ==================================
item                 int-8 (second pass on int-7)        int-9 (make signoff, three passes)
===================  ==================================  ==================================
setup, slow          +0.018 ns                           +0.085 ns
``rx_ready``         +0.098 ns                           +0.099 ns
removal, shift       -0.017 ns slow, -0.044 ns fast      met
hold, worst          met                                 +0.0015 ns fast
slew, slow           met                                 met
capacitance          1 pin, 310 fF                       1 pin, 309.5 fF
clocks, grid, ir     met                                 met
DRC, LVS             met, 26 of 26                       met, 26 of 26
views                not built                           every view within its tolerance
===================  ==================================  ==================================


Own checks
----------

Every own check of ``make signoff`` ran on int-9's final database in the
second clone, from 19:30 to 19:52, and ``make check-views`` ran on the views
that ``make signoff`` had built, at 19:52. Every one passes. The clock-path
slew script has no limit to hold to, since the SDC sets no clock-path
transition limit:

==========================  ==============================================================
check                       result
==========================  ==============================================================
clock tree                  insertion 3.437 ns slow, 1.950 ns fast; skew 0.442 ns slow
                            (2.996 at a bank 5 falling-edge register to 3.437 at a bank 7
                            read register), 0.491 ns fast (1.459 at a ``tx_data``
                            register to 1.950 at bank 4's ``port_data[29]``)
utilization                 52.44%
scan enable                 10,330 SCE pins on ``scan_en`` (the divider's tied low)
signal layers               103,327 routed signal nets, all on Metal5 or below
TopMetal2 spacing           closest 5.00 µm on a run over 50 µm
clock-path slew             no limit in the SDC, so none checked (18,321 tree pins read)
scan shift                  16 of 16 chains
four-state reset            no control output X or Z after reset, RTL and netlist
virus                       ``capture_4``, 143.7 mW, 1.48 times the workload's 96.8 mW
IR at 1.25 x virus          VDD 7.12 mV (0.66%), VSS 6.42 mV (0.59%) at 179.6 mW
BIST                        12 of 12 SRAMs
scan capture                16 of 16 chains equal to the placed netlist
views                       every view read back; the slow model's ``rx_ready`` hold
                            4.179 ns against 4.166 ns on the layout (rel-1: 4.332 against
                            4.262 ns, over the 0.05 ns tolerance)
==========================  ==============================================================

The views' one miss of rel-1 is gone. In rel-1 the gate before the
``rx_ready`` pad took its slow edge from the ``force_low`` input (0.185 ns at
its output against 0.058 ns from the ready register's own input), and the
model, which keeps one delay for each arc from the latest path, gave the
register's arc that slower edge. The ``rx_ready`` stage has since been
rebuilt with its own inverter on ``force_low``, so both inputs' edges are
short and the model is within 0.013 ns of the layout.

Not run
-------

``make signoff`` stopped in its sign-off run, as described above, and its
own checks, which follow the sign-off run in the same target, did not run in
that checkout; the same make targets ran in the second clone instead, on the
same final database.
