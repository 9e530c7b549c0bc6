Run int-14
==========

int-14 is the first finished layout of the RTL with the crossing mends of
703f5af. ``make route NUM_CORES=12`` ran on a clean clone of af47087 from
07:05 to 08:21, and ``make signoff NUM_CORES=12 ECO_PASSES=3`` then ran on the
same clone from 08:22, with bca93f7 (the ECO's upstream hold step) pulled in
before the ECO began and 46c5f01 (its mend) before the ECO's second start at
08:48. No stage before the ECO reads the files of those commits. The routed
database is int-13's: 102,071 nets at global routing, no overflow, 0 violations
and 9,399,817 um of wire after detailed routing.

ECO
---

The first start stopped at 08:44 in the new step (RSZ-3017: a delay cell's own
input offered as a place for another delay cell); 46c5f01 skips such inputs
and passes over a pin that the resizer refuses. Figures of the ECO's own check
after each pass (extracted, every mode):

==========================  ==========================  ==========================  ==========================
check after the pass        pass 1 (to 09:43)           pass 2 (to 10:15)           pass 3 (to 10:45)
==========================  ==========================  ==========================  ==========================
setup, func slow            -0.142 ns, 2 endpoints      -0.006 ns, 1 endpoint       -0.004 ns, 1 endpoint
                            (``ready_reg``)             (``data_reg[4]``)           (``data_reg[4]``)
hold, shift/capture fast    -0.060 ns, 23 endpoints     +0.058 ns                   +0.008 ns
                            (reset removal)             (``ready_reg``)             (``ready_reg``)
capacitance, slow           1 pin (bank 8               met                         met
                            ``A_DOUT[29]``, 66.3 fF)
slew, fanout                met                         met                         met
upstream hold step          45 cells, 39 pins           10 cells, 15 pins           2 cells, 8 pins
==========================  ==========================  ==========================  ==========================

The upstream step took the pin that int-13 could not: ``word_count[6]``
reached +0.182 ns in pass 1's view with four cells on the inputs of the gates
that feed it (``_3269_/B``, ``_3271_/A`` and ``_3271_/B``), where the
functional setup through each input had 0.07 to 1.6 ns of room. Two cells in
front of ``_3195_/A`` on the ``ready_reg`` path read +0.093 ns of setup through
that input in the ECO's view and -0.142 ns extracted after the pass: the
gate ``_3195_`` (nor3_2) drives 0.196 pF to ``ready_reg/D`` with a 1.9 ns
edge, so its delay grows steeply with its input edge. The second pass
repaired it. The last miss, ``data_reg[4]``, is the input register of
``rx_data[4]``, whose path from the pad carries test-mode hold cells; the
third pass moved it from -0.006 to -0.004 ns.

Sign-off
--------

The sign-off run of ``make signoff`` began at 11:02 and read ``signoff/pending``
as it stood then, with the routing tool row alone. It ends in SIGNOFF FAIL: 26
groups pass; slack and clocks fail; routing is open on its tool row.

- slack: setup -0.00384 ns at ``u_core/u_link_rx/data_reg[4]/D`` from
  ``rx_data[4]`` in func and bist at the slow corner, 1 of 11,762 endpoints;
  hold +0.0075 ns; every other slack item met.
- clocks: clock-pin slew 178.58 ps against 150 ps at the typical corner in
  every mode at 2 of 10,359 clock pins (worst bank 6's
  ``read_word[33]``); 31 of 35 items met. The cause was not analysed.
- electrical 37 of 37 (no slew, capacitance or fanout miss), DRC 3 of 3
  (main and density rules; extra rules not run), LVS 26 of 26, antenna,
  grid, ir, crossings 20 of 20, equivalence, gate-level bench, coverage and
  mutants pass.

The two rows for slack and clocks went into ``signoff/pending`` at 11:17 and
12:02, and ``signoff run --only slack,clocks --out build/signoff/rows14`` on the
same layout with those rows gives OPEN for both, so a whole run with the
committed rows would end in SIGNOFF OPEN (slack, clocks, routing); that whole
run was not made.

Own checks, all in the same ``make signoff``:

==================================  ==================================================
check                               int-14
==================================  ==================================================
core clock insertion                3.273 ns slow, 1.840 ns fast (limit 3.5 ns)
core clock skew                     0.553 ns slow, 0.591 ns fast (limit 0.6 ns)
utilization                         52.54% (at most 53%)
TopMetal2 spacing                   closest 5.00 um (at least 5 um)
signal layers                       103,481 of 103,483 signal nets routed, all on
                                    Metal5 or below
scan shift, final netlist           16 chains, 10,330 flops, 0 failed
scan capture, final netlist         16 of 16 chains equal to the placed reference
memory BIST, final netlist          12 of 12 SRAMs pass
power virus                         ``capture_4``, 1.47 times the workload
IR drop at 1.25 x virus             VDD 6.98 mV (0.65%), VSS 6.51 mV (0.60%)
                                    at 182.3 mW of standard cells
clock-path slew                     none checked: the SDC sets no clock-path limit
==================================  ==================================================
