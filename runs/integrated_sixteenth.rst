Run int-16
==========

int-16 is run int-15's layout with one metal patch, signed off again. Its
database is int-15's ECO result (``make route NUM_CORES=12`` on a clean clone
of 9449bee and ``make signoff NUM_CORES=12 ECO_PASSES=3`` at 6960524, see
``integrated_fifteenth.rst``). On the same clone, brought to eaddd56, ``make
do-patch``, ``do-finish``, ``do-gds`` and ``do-views`` ran from 23:34 to
23:57. ``make do-signoff NUM_CORES=12`` then ran the whole sign-off and our
own checks at 5d84a36, from 23:58 to 01:17. The RTL, constraints, ECO and
flow are those of HEAD. The bench and its cases are those of 5d84a36, before
the dropout stream's returning microphones.

Cause and fix
-------------

int-15 had two misses. Sign-off's DRC found one M2.b marker (Metal2 space or
notch, 0.21 µm), and our own clock check read 0.602 ns of core clock skew at
the fast corner.

The M2.b marker lies inside the Metal2 of one net, the reciprocal's
``_04360_`` at the A2 pin of ``u_reciprocal/_09738_``. Two corners of that one
polygon face each other 0.2099 µm apart. One is where the net's wire jogs west
from a vertical piece drawn 5 nm off the via's centre line, and the other is a
5 nm step between the Via1 pad, the Via2 pad and that wire, whose right edges
lie at 2486.02, 2486.025 and 2486.015 µm. The router checks spacing between
shapes and counts no violation inside one net. The new patch step
(``flow/metal_patch.tcl``, eaddd56) adds one rectangle of the net's own Metal2,
from 2485.815 to 2486.025 µm and from 1533.695 to 1534.23 µm, as a ``RECT`` of
its routed wire, so that edge is one straight line::

    [INFO FLW-1103] Patch on line 12 on u_core/u_reciprocal/_04360_, Metal2 2485.815 1533.695 2486.025 1534.230 um, over 7 of its shapes.
    [INFO FLW-1104] 1 metal patches applied, 0 left out.

On the same database ``make test-metal-patch`` gives the step three rectangles
that each break one of its conditions. The first reaches 0.1 µm past the net's
shapes, the second comes within 0.21 µm of ``_04359_``'s Metal2 and the third
names a net with no Metal2 under it. All three are left out.

The skew figure came from the check itself. It timed both corners with the
flow's ``6_final.spef``, which is nominal and holds a tenth of the kit's cut
resistances. The ECO and the sign-off time the slow corner with max RC and the
fast corner with min RC, so the clock checks now read the views' corner SPEFs
(eaddd56). On int-15's final database the two give:

=============================  =====================  ======================
figure                         nominal SPEF (int-15)  corner SPEFs (int-16)
=============================  =====================  ======================
insertion, slow                3.313 ns               3.406 ns
skew, slow                     0.483 ns               0.511 ns
insertion, fast                1.923 ns               1.858 ns
skew, fast                     **0.602 ns**           0.567 ns
=============================  =====================  ======================

The ECO's own view at the start of its third pass read 0.569 ns at the fast
corner, which agrees with the corner files. The falling tree was not changed.

Sign-off
--------

The sign-off read ``signoff/pending`` at 5d84a36, with the routing tool row
alone. It ends in SIGNOFF OPEN: 28 groups pass and routing is open on its
tool row.

- drc: 0 markers. 591 rules of the main deck and the density deck ran. The 830
  Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's
  cells and are not counted. The extra rules were not run (``extra_rules =
  false``, as for any design over 10,000 cells).
- lvs: 26 of 26 (3,861 s).
- slack: 81 of 81. Setup +0.048 ns at ``data_reg[4]`` from ``rx_data[4]``,
  ``rx_ready`` +0.170 ns, hold +0.071 ns at the fast corner, removal +0.156
  ns and recovery +0.220 ns, as in int-15.
- clocks 35 of 35, electrical 37 of 37, crossings 21 of 21, antenna, grid,
  ir (3.58 mV on VDD at the test=virus power), parasitics, equivalence, the
  gate-level bench, bench, coverage (99.75% of lines, 99.05% of branches)
  and mutants (28 of 30, 16 of 20) pass.
- routing: open on its tool row. The top-layer item still reads the 45 bond
  pads as signal nets on TopMetal2, and the other five items pass.

Own checks, in the same ``make do-signoff``, all pass:

==================================  ==================================================
check                               int-16
==================================  ==================================================
core clock insertion                3.406 ns slow, 1.858 ns fast (limit 3.5 ns)
core clock skew                     0.511 ns slow, 0.567 ns fast (limit 0.6 ns), both
                                    from ``u_spi/params_odd[24]`` or
                                    ``u_mixer/input_address[7]`` to bank 9's
                                    falling-edge ``port_data[43]``
utilization                         52.30% (at most 53%)
TopMetal2 spacing                   closest 5.00 um (at least 5 um)
signal layers                       102,777 of 102,779 signal nets routed, all on
                                    Metal5 or below
four-state reset                    no output X or Z, RTL and final netlist
scan enable                         10,330 scan enable pins driven from ``scan_en``
scan shift, final netlist           16 chains, 645 or 646 flops each, 0 failed
scan capture, final netlist         16 chains, 8 patterns, 82,640 bits compared, 0 failed
memory BIST, final netlist          12 of 12 SRAMs pass
power virus                         ``capture_4``, 144.8 mW, 1.48 times the workload's
                                    97.6 mW
IR drop at 1.25 x virus             VDD 7.03 mV (0.65%), VSS 6.60 mV (0.61%)
                                    at 180.2 mW of standard cells
hand-off views                      every view read back; widest gap ``spi_miso``
                                    hold at the slow corner, 5.063 ns on the model
                                    against 5.032 ns on the layout
clock-path slew                     none checked: the SDC sets no clock-path limit
==================================  ==================================================

What was not run
----------------

int-16 is no fresh build from the RTL. Runs repeat exactly at a fixed thread
count, so ``make signoff NUM_CORES=12`` on a clean clone of HEAD should give
int-15's ECO result and then this patch, but that was not run. A layout that
the router draws differently leaves the patch out with a warning, and the
DRC then judges what it drew. The mutants figure of this run comes from the
bench before the returning microphones. Run bench-16, on the RTL, bench and
cases of c4ce8a7, catches 29 of 30 and 16 of 20 (``doc/testbench.rst``).

The ECO's balance of the falling tree still aims at the least skew with no
margin below the limit. On int-16 the margin is 0.033 ns at the fast corner.
