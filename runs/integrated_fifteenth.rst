Run int-15
==========

int-15 is the first layout of the RTL whose soft reset releases the core and
receive reset synchronizers from the SOFT_RESET register's level (bb70ab9),
with the soft reset crossing's bound in the constraints (9449bee). ``make route
NUM_CORES=12`` ran on a clean clone of 9449bee from 16:18 to 17:41, and ``make
signoff NUM_CORES=12 ECO_PASSES=3`` then ran on the same clone from 17:41,
brought to 6960524 first: the ECO's two new steps (a3c4e02), the documents
and the bench, and the pending rows without int-14's slack and clocks rows.
No stage before the ECO reads the files of those later commits. Global
routing ended with no overflow (101,513 nets, 11,717,690 um).

Before the run, the crossings group alone (``signoff run --only crossings``)
was run on the clock tree database of the same clone, with the two
instances whose names clash with nets renamed in a copy, since the netlist
writer stopped on them there. It passed 21 of 21 items, the new reset
crossing of the SOFT_RESET register's level among them.

ECO
---

The new clock-pin step found no register clock pin over 0.175 ns at the slow
corner in any pass, and the delay-cell step found no functional endpoint below
0.03 ns with a delay cell on its path that it could shrink (pass 1: three
lane endpoints, none with delay cells). Figures of the ECO's own check after
each pass (extracted, every mode):

==========================  ==========================  ==========================  ==========================
check after the pass        pass 1 (to 18:48)           pass 2 (to 19:18)           pass 3 (to 19:50)
==========================  ==========================  ==========================  ==========================
setup, func slow            -0.170 ns, 53 endpoints     +0.032 ns                   +0.048 ns
                            (lane store ``b_select``)   (``u_mac/op_b[46]``)        (``data_reg[4]``)
hold, shift/capture fast    -0.078 ns, 4 endpoints      +0.071 ns                   +0.071 ns
                            (reset removal, bank 9)     (``expect_now``, bank 4)    (``expect_now``, bank 4)
slew, slow                  2 SRAM inputs (bank 6       1 SRAM input (bank 3        met
                            ``A_DIN[20]``, 0.678 ns     ``A_DIN[11]``, 0.611 ns
                            against 0.595)              against 0.595)
capacitance, slow           met                         1 pin (lane store           met
                                                        ``load_odd[18]``, 0.3033
                                                        pF against 0.3)
==========================  ==========================  ==========================  ==========================

Sign-off
--------

The sign-off run of ``make signoff`` began at 20:12 and read ``signoff/pending``
as it stood at 6960524, with the routing tool row alone. It ends in SIGNOFF FAIL: 27
groups pass, drc fails on one marker, and routing is open on its tool row.

- slack: 81 of 81 items met. Setup +0.048 ns at ``data_reg[4]`` from
  ``rx_data[4]`` in func and bist (+0.049 ns in capture), ``rx_ready`` +0.170
  ns, hold +0.071 ns at the fast corner, removal +0.156 ns and recovery
  +0.220 ns.
- clocks: 35 of 35 items met; no clock pin over 150 ps at the typical corner.
- crossings 21 of 21, with the new reset crossing of the SOFT_RESET
  register's level; electrical 37 of 37; equivalence, gate-level bench,
  bench, coverage and mutants (28 of 30, 16 of 20) pass.
- drc: one marker of M2.b (Metal2 space or notch, 0.21 um) at (2485.92,
  1534.01) um, among the reciprocal's cells ``_09738_`` (a21o_1) and
  ``_09482_`` (nand2_2) beside the clock leaf buffer ``clkbuf_leaf_981``. The
  router and the ECO's last routing counted no violation there, and the cause
  was not analysed. Its row went into ``signoff/pending`` after the run
  began. ``signoff run --only drc --out build/signoff/drc15``
  on the same layout with that row gives OPEN. LVS 26 of 26.
- routing: open on its tool row.

Own checks, in the same ``make signoff``:

==================================  ==================================================
check                               int-15
==================================  ==================================================
core clock insertion                3.313 ns slow, 1.923 ns fast (limit 3.5 ns)
core clock skew                     0.483 ns slow, **0.602 ns fast** (limit 0.6 ns):
                                    ``u_spi/params_odd[24]`` at 1.321 ns to bank 9's
                                    falling-edge ``port_data[43]`` at 1.923 ns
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

The skew miss is new. The ECO balances the falling tree against the rising
leaves at the start of each pass, and its view at the start of the third pass read 0.569
ns at the fast corner; that pass's repairs and routing then moved the leaves by 0.033 ns.
The balance step has no margin below the 0.6 ns limit, which is the
weakness. The miss stands in ``signoff/pending`` under its own key.
