Run int-10
==========

int-10 is ``make signoff NUM_CORES=8`` on a clean clone, started at 21:28 on
commit 24b3736, which runs the sign-off run beside the own checks instead of
before them. While the flow routed, we found why int-9's last capacitance pin
was never repaired, and the fixes went into the clone's ECO before the pass
that they name: c94c291 before the first pass, 0b5da28 before the second and
3327b14 before the third, then the pending rows of ac58956 before the final
report. The stages up to the routed database read none of these files.
Beside it, single ECO passes on int-9's and int-10's results tested each fix
(the probe passes below).

Why int-9's last capacitance pin was never repaired
---------------------------------------------------

int-9 left one capacitance pin, the repair buffer ``u_core/place38786``
(``sg13g2_buf_1``), which drives five gates and nine antenna diodes over
750 µm of bank wiring. Its extracted load read 302.7 fF before the first
pass, under 300 fF after it, 313.5 fF after the second and 309.5 fF after
the third, and no pass changed its driver. In the third pass the ECO's
report gave it 313.5 fF both before and after the repairs. The repair never
saw it over its limit.

The net has more than eight loads once the diodes are counted, so the ECO
takes its diodes off for ``repair_design``, which would otherwise buffer it
for a fanout that sign-off does not count. A pin that leaves a net also
drops the net's extracted parasitics, so the repair read the net's Steiner
estimate and left the net alone (its 20% margin acts at 240 fF). The diodes went
back, the extraction replaced the estimate after the repairs, and the report
showed the pin as extracted again. Because its diodes left and came back,
the net was also routed again in every pass, which moved its load by a few
percent each time.

From c94c291 a net with diodes whose extracted load is above 80% of the
capacitance limit, or whose driver's slew is above 80% of the slew limit,
keeps its diodes. The repair then sees it extracted and over the fanout
limit, and buffers it. That first version compared every net with 240 fF,
80% of ``buf_1``'s 0.3 pF, but the Liberty limit grows with the drive
(0.6 pF for ``buf_2``, 2.4 pF for ``buf_8``). On int-9's final database 192
nets kept their diodes, ``repair_design`` found 190 fanout violations and
put 344 buffers on 272 nets, many of them ``buf_2`` cells on the lane store's
select nets, and the ECO's view lost 0.9 ns of setup (-0.915 ns) before
``repair_timing`` won it back. Since 3327b14 the threshold is 80% of each
driver's own limit, read from the slow standard-cell Liberty. On the same
database 5 nets keep their diodes, ``repair_design`` finds 4 fanout and 79
capacitance violations and puts 10 buffers on 86 nets, setup stays at
+0.09 ns in the ECO's view, and ``place38786``'s net falls to 51.8 fF behind
a new buffer. These figures come from the ECO's first-round repairs,
repeated on int-9's ``6_1_fill.odb`` and its extraction in a test script.

Probe passes
------------

Each probe is one ECO pass (``make do-eco ECO_PASSES=1 NUM_CORES=6``, four
threads for the last) in a separate clone, on a finished database copied in
as the routed one.

========  ===================  ==========  =========================  ===========  ===========  =======================
probe     from                 ECO         setup, slow                hold, fast   slew, cap    nets kept, buffers
========  ===================  ==========  =========================  ===========  ===========  =======================
pass-9a   int-9's result       c94c291     -0.107 ns, ``op_b[12]``    +0.003 ns    met, met     192, 344 on 272 nets
pass-9b   pass-9a's result     c94c291     not reached                n/a          n/a          26, 33 on 112 nets
pass-9b'  pass-9a's result     0b5da28     -0.150 ns, ``op_b[41]``    +0.003 ns    met, met     26, 33 on 112 nets
pass-9c   int-9's result       3327b14     -0.0005 ns, 1 endpoint     +0.010 ns    met, met     5, 10 on 86 nets
========  ===================  ==========  =========================  ===========  ===========  =======================

pass-9a and pass-9b' each ended with one setup miss on a path from the lane
store's select registers to the multiply-accumulate operands through new
``buf_2`` fanout buffers that drove 325 and 371 fF, loads that the pass had
estimated low. The repair had put them on nets that kept their diodes only
because of the fixed 240 fF threshold, which led to 3327b14.

pass-9b never reached its check, because its extraction stopped::

    [ERROR DPL-0033] detailed placement checks failed.
    [ERROR ODB-0390] order_wires failed: net net45352, shorts to another term at wire point (1127040 958440)

``repair_timing`` had made two cells of the lane store, ``place36798`` and
``place37308``, from ``buf_2`` into ``buf_4``. Both were FIRM in the routed
database, and the ECO freed only LOCKED cells that the repair resized, so
the legalizer left them over a register and a diode. Since 0b5da28 a resized
FIRM cell is freed too, and pass-9b' repeats pass-9b with that change alone
and is legal.

ECO
---

The flow reached the routed database at about 23:06, and the three passes
took 58, 46 and 29 minutes with their extractions and checks.

==========================  =======================  =======================  =======================
check after the pass        pass 1 (c94c291)         pass 2 (0b5da28)         pass 3 (3327b14)
==========================  =======================  =======================  =======================
setup, func slow            -0.096 ns, 3 endpoints   -0.063 ns, 3 endpoints   +0.020 ns
hold and removal, fast      -0.077 ns, 10 endpoints  +0.027 ns                +0.027 ns
slew, slow                  6 pins over              met                      met
capacitance, slow           3 pins over              1 pin, bank 4 SRAM       1 pin, bank 1 SRAM
                                                     ``A_DOUT[33]``, 70.4 fF  ``A_DOUT[41]``, 65.4 fF
diode nets kept             130                      91                       1
buffers from the repair     507 on 658 nets          220 on 218 nets          9 on 98 nets
cells new or changed        4,753                    1,981                    77
nets routed again           10,668                   5,467                    1,284
==========================  =======================  =======================  =======================

The first two passes held diode nets to 80% of ``buf_1``'s limit, so they kept
many diodes and buffered those nets, and the third held each net to its own
driver. The pin left after the third pass is an SRAM output, whose Liberty
limit is 64 fF, on the net from bank 1's ``A_DOUT[41]`` to its read register,
222 µm away (Manhattan distance between the pins). The third pass did not
change the net's pins, but the router took it up again: its slow extraction
has 10 resistors where it had 6, and its capacitance went from 51.0 to 56.0 fF
in the SPEF. The second pass's SRAM pin (bank 4's ``A_DOUT[33]``) was repaired
by the third.

Sign-off
--------

``make signoff`` wrote the final report, the GDS and the views, and started
its sign-off run (``signoff run signoff/mwf_chip.toml --record -j 8``) at
01:38 beside its own checks. It ended at 02:22::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  placement    3 of 3 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  crossings    20 of 20 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  grid         11 of 11 items passed, 323 s
    PASS  parasitics   3 of 3 items passed, 342 s
    OPEN  electrical   33 of 37 items passed, 342 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/g_bank[1].u_bank/u_ram/genblk1.g_256x48.u_macro/A_DOUT[41] 65.38 fF (at most 64)
    PASS  slack        81 of 81 items passed, 346 s
    PASS  corners      18 of 18 items passed, 350 s
    PASS  power        5 of 5 items passed, 933 s
    PASS  clocks       35 of 35 items passed, 936 s
    PASS  constrained  33 of 33 items passed, 936 s
    PASS  sdc          40 of 40 items passed, 936 s
    PASS  exceptions   3 of 3 items passed, 936 s
    OPEN  routing      5 of 6 items passed, 1213 s
    PASS  gatesim      22 of 22 items passed, 1246 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  macros       15 of 15 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1813 s
    PASS  rtl          7 of 7 items passed, 1954 s
    PASS  drc          3 of 3 items passed, 2056 s
    PASS  lvs          26 of 26 items passed, 2636 s
    SIGNOFF OPEN mwf_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

The same pin fails in each of the four modes that time the slow corner.
Setup is met by 0.020 ns, hold by 0.027 ns (the link receiver's
``taken_toggle`` in shift and capture at the fast corner), ``rx_ready`` by
0.100 ns, and the static drop is 3.82 mV on VDD and 3.14 mV on VSS. The
routing group's open item is ``routing:top_layer``, whose row starts with
'tool:'. Sign-off 1.6d still reads the 45 bond-pad ports on TopMetal2 as
nets above Metal5.

===================  ==================================  ==================================
item                 int-9                               int-10
===================  ==================================  ==================================
setup, slow          +0.085 ns                           +0.020 ns
``rx_ready``         +0.099 ns                           +0.100 ns
hold, worst          +0.0015 ns fast                     +0.027 ns fast
slew, slow           met                                 met
capacitance          1 pin, 309.5 fF against 300         1 pin, 65.4 fF against 64
clocks, grid, ir     met                                 met
DRC, LVS             met, 26 of 26                       met, 26 of 26
===================  ==================================  ==================================

A fourth pass
-------------

pass-10a is one more ECO pass at 3327b14 (four threads) on int-10's
``6_1_fill.odb``, with ``make do-finish`` and a sign-off run of the
parasitics, slack and electrical groups on its final database. The pass kept
the diodes of 2 nets, changed 5 cells and routed 343 nets again. Its check
finds nothing: setup +0.030 ns, hold +0.027 ns, no slew, capacitance or
fanout pin. Sign-off agrees::

    PASS  parasitics   3 of 3 items passed, 297 s
    FAIL  electrical   37 of 38 items passed, 298 s
            fail pending/*: nothing fails under the pending row mwf_chip:electrical: remove the row
    PASS  slack        81 of 81 items passed, 298 s
    figures: period_ns=7.3982 setup_slack_ns=0.030391 hold_slack_ns=0.027381

The electrical group fails only on the pending row, which the layout no
longer needs. ``ECO_PASSES`` is 4 from the commit that lands this record.
pass-10a's layout did not get a GDS, DRC, LVS or the other groups, and it
is not what ``make signoff`` builds: int-10's passes ran three versions of
the ECO, and a clean checkout runs every pass at one version.

Own checks
----------

Every own check of ``make signoff`` ran in the same target, beside the
sign-off run, from 01:38 to 02:31, and ``make check-views`` last. Every one
passes, and the target ended with exit status 0. The clock-path slew script
has no limit to hold to, since the SDC sets no clock-path transition limit:

==========================  ==============================================================
check                       result
==========================  ==============================================================
clock tree                  insertion 3.452 ns slow, 1.931 ns fast; skew 0.459 ns slow
                            (2.993 at a bank 2 falling-edge register to 3.452 at a bank 7
                            read register), 0.466 ns fast (1.465 at a ``tx_data``
                            register to 1.931 at bank 4's ``port_data[29]``)
utilization                 52.51%
scan enable                 10,330 SCE pins on ``scan_en`` (the divider's tied low)
signal layers               103,669 routed of 103,671 signal nets, all on Metal5 or below
TopMetal2 spacing           closest 5.00 µm on a run over 50 µm
clock-path slew             no limit in the SDC, so none checked (18,325 tree pins read)
scan shift                  16 of 16 chains
four-state reset            no control output X or Z after reset, RTL and netlist
virus                       ``capture_4``, 143.7 mW, 1.48 times the workload's 96.8 mW
IR at 1.25 x virus          VDD 7.11 mV (0.66%), VSS 6.41 mV (0.59%) at 179.6 mW
BIST                        12 of 12 SRAMs
scan capture                16 of 16 chains equal to the placed netlist
views                       every view read back; the slow model's ``rx_ready`` hold
                            4.178 ns against 4.166 ns on the layout
==========================  ==============================================================

Not run
-------

pass-10a's layout got no GDS, DRC, LVS, views or own checks, and only three
sign-off groups. The ECO's diode rule of 3327b14 has run in one pass of
``make signoff`` (int-10's third) and in two probe passes; a clean checkout
now runs it in every pass, which no run has done yet.
