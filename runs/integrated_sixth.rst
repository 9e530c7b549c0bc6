Run int-6
=========

int-6 is ``make signoff NUM_CORES=8`` on a clean clone of main. The flow
through detailed routing ran from commit b9064d7 (04:04 to 05:41), and the
ECO onward from commit bd3218c (from 06:13), in the same checkout: the commits
between them change only the ECO's own scripts, the checks' netlist writers
and documents, so ``make signoff`` at bd3218c gives the same database up to
the routed one and then this ECO. A first ECO on the same routed database,
at commit d7b068e, was stopped 22 minutes in (below). Our own checks ran
from the same make targets in a second clean checkout of bd3218c on int-6's
final database, beside the sign-off run.

What int-6 carries against the release run rel-1:

- the RTL holds the clock divider in reset in test mode (b9064d7), so that
  no ``rst_n`` path reaches it in shift and capture;
- the ``rx_ready`` output stage rebuilt at placement (64146dc), with its
  cells' supplies connected before they are marked dont_touch (b9064d7);
- the ECO's estimates of changed nets take the corner's capacitance factor
  and a calibration of 1.111 from rel-1's extraction (4439b97), and repair
  setup to 0.1 ns and then 0.05 ns;
- one delay cell in front of the divider's clock pin (946a407) and, where it
  lowers the skew at the worse of the slow and fast corners, one in front of
  the falling root (34d5c67);
- delay cells for reset pins and the chain inputs' scan data pins in the test
  modes at a margin of 0.15 ns, each the largest that keeps 0.05 ns of setup
  and recovery in every scene (bd3218c);
- nets that share an instance's name renamed before a netlist is written
  (d7b068e), after CI's scan shift stopped in Verilator on the rebuilt
  ``rx_ready`` stage.

Flow
----

====================  ==========  ==================================================
stage                 minutes     result
====================  ==========  ==================================================
synthesis             1           the divider's reset gate is the only change
floorplan             1
placement             17          global placement, the ``rx_ready`` stage rebuilt
                                  beside its pad, repair (-0.184 ns), detailed
                                  placement
clock trees           11          -0.270 ns after the tree's repair
global route          33          no overflow (Metal2 44.9%, Metal3 43.7% used);
                                  -1.642 ns at the lane store's select registers
                                  after the stage's repair (rel-1: -0.620 ns)
detailed route        33          0 violations
====================  ==========  ==================================================

The routed layout read, in the ECO's view on sign-off's extraction, -2.01 ns of
setup on 482 lane-store endpoints (210 slew and 197 capacitance misses, up to
4.6 ns of slew on a store net behind an ``xor2_1`` that drives 0.29 pF), and
-2.85 ns of hold on the chain inputs in shift. That is the regime of rel-1
(-2.20 ns, 298 endpoints), with the lane store placed less well.

ECO
---

Three ECOs ran on this routed database.

1. At d7b068e (05:42 to 06:05, stopped). Its first round's delay cells for the
   test modes, at the new margin of 0.15 ns, put four cells on the scan data
   branch of a chain input, ``flags_even[88]/SCD``. The scan data pin of a
   chain input is timed in func too, against the link's input budget on
   ``rx_clk``, and the ECO's view read func setup at -1.09 ns there after the
   round's repair. The step then chose each cell with no regard for setup, so
   the run was stopped, and bd3218c makes each cell the largest that keeps
   0.05 ns of setup and recovery in every scene, or none.
2. At bd3218c (06:13 to 07:08, crashed). The divider got a ``dlygate4sd2_1``
   (+0.296 ns for 0.371 ns) and the falling root a ``dlygate4sd1_1``, which
   took the skew in the ECO's view from 0.743 to 0.546 ns at slow, with fast
   at 0.489 ns. The test-mode step put 531 delay cells in four steps; on
   four chain-input scan data pins no cell fits their func setup. After the
   first round's repair its view read setup met in every scene (+0.061 ns),
   no electrical miss, and hold only at those chain inputs (shift, fast,
   -0.091 ns at 5 endpoints) and one func endpoint (-0.003 ns). The round
   changed 4,785 cells and routed 11,658 nets again. The second round's
   repair left only the chain inputs (-0.111 ns, 4 endpoints) and setup at
   +0.088 ns, and its detailed route stopped on ``DRT-0073: No access point
   for u_core/u_link_rx/eco_removal_delay_57145168/A (sg13g2_dlygate4sd1_1)``:
   a delay cell of the second round, which the legalizer left where it was
   put, under the first round's wires. fec642e puts those cells in a pass's
   first round only.
3. At fec642e (07:33 to 09:07), ``make do-eco ECO_PASSES=1``, one pass, so that
   its check could be read before this record was written.

The third ECO's first round repeated the second's exactly (the same divider
and falling-root cells, the same 531 test-mode delay cells, 4,785 cells
changed and 11,658 nets routed again, then three antenna passes). Its second
round changed 25 cells and routed 288 nets again, with no test-mode delay
cells, and its detailed route completed.

The check on the pass's own extraction (``flow/eco_check.tcl``, the ECO's
scenes on sign-off's libraries, constraints and corner parasitics), against
rel-1's first and second passes:

=======================  ======================  ======================  ======================
figure                   rel-1, pass 1           rel-1, pass 2           int-6, one pass
=======================  ======================  ======================  ======================
setup, func/capture      -0.274 ns (8 ends)      -0.113 ns (5 ends)      -0.095 ns (1 end,
slow                                                                     ``recip_operand[25]``)
``rx_ready``, func slow  -0.060 ns (ECO view)    -0.053 ns (sign-off)    +0.099 ns
hold, shift fast         -0.143 ns (32 ends)     -0.155 ns (26 ends)     -0.242 ns (15 ends,
                                                                         chain inputs' SCD)
hold, shift slow         met                     met                     -0.147 ns (10 ends,
                                                                         SPI ``address``
                                                                         RESET_B)
hold, capture            -0.143 ns fast          -0.077 ns fast          -0.147 ns slow, -0.038
                         (28 ends)               (22 ends)               ns fast (SPI
                                                                         ``address`` RESET_B)
electrical, slow         2 slew, 12 capacitance  3 capacitance           3 slew (SRAM
                                                                         ``A_DIN``, 0.606
                                                                         against 0.595 ns),
                                                                         6 capacitance (up to
                                                                         389 fF against 300)
antenna nets             0                       0                       0
=======================  ======================  ======================  ======================

Read against its causes:

- Setup and ``rx_ready``: the calibrated estimates and the margins took the
  lane store from -2.01 ns to one endpoint 0.095 ns short in one pass, and
  the rebuilt ``rx_ready`` stage reads +0.099 ns on extraction (rel-1
  -0.053 ns at sign-off). The ECO's view read setup at +0.088 ns, so view
  and extraction now sit 0.18 ns apart on that endpoint, against about
  0.06 ns in rel-1's last pass; one pass is not enough to say which.
- Chain inputs: the four scan data pins on which no delay fits func setup
  (the 14.7964 ns max delay that ``constraints/scan_held.tcl`` puts on scan
  paths from ``rx_data`` into the core clock group) are the worst hold
  endpoints, -0.242 ns fast.
- Removal at the SPI registers in the test modes: the ECO's view read them
  met after the 531 delay cells of the first round. Each step takes loads
  off a reset net and so speeds the pins left on it, and the step stopped
  at its fourth round with 241 pins still within its margin.
- Electrical: SRAM input slew and register outputs over 300 fF, at nets that
  the round's rerouting lengthened after the repair.

After the ECO, ``make do-finish`` wrote the final report and
``6_final.odb`` with its SPEF (5.6 minutes), and ``make check-clock-tree``
and ``make check-utilization`` ran on them:

=========================  ===========================================  ======
check                      int-6                                        state
=========================  ===========================================  ======
utilization                52.44% of the core                           pass
insertion, slow            3.594 ns at a falling-edge SRAM input        fail
                           register of bank 4, 6 leaves over 3.5 ns
skew, slow                 0.562 ns (a lane register at 3.032 ns to     pass
                           that register)
insertion, fast            2.021 ns                                     pass
skew, fast                 0.617 ns (a ``core_div2_clk`` register at    fail
                           1.404 ns to the same SRAM register)
=========================  ===========================================  ======

The falling-root cell (``dlygate4sd1_1``, +0.255 ns slow and +0.109 ns fast
in the ECO's view) brought the slow skew under the limit but, chosen on skew
alone, put the latest falling leaves over the insertion limit at slow and the
fast spread over 0.6 ns: the falling leaves alone spread over 0.538 ns slow
and 0.370 ns fast, and the choice counted neither the insertion limit nor
the ``core_div2_clk`` leaves. The rising leaves spread over 0.407 ns slow
(rel-1: 0.439 ns) and the ``core_div2_clk`` leaves sit 0.084 ns before the
rising mean at slow (rel-1: 0.29 ns), after the divider's delay cell.

Our own checks also ran on ``6_final.odb``: the scan enable check (10,330
SCE pins, the divider's tied low), the clock-pin slew check of every mode,
and the scan shift through all 16 chains on the final netlist pass.

After ``make do-gds``, a partial sign-off ran on int-6's layout
(``signoff run signoff/mwf_chip.toml --only parasitics,slack,clocks,electrical,grid,ir``,
with fec642e's pending list), 9.7 minutes. Its verdict, ``SIGNOFF FAIL ...
failed: grid, ir, parasitics, clocks; open: slack, electrical``, comes from
three stale pending rows and the one open net:

- slack: setup -0.095057 ns at ``recip_operand[25]`` in func, bist and
  capture, one endpoint, the ECO check's figure to the picosecond; shift
  hold -0.242 ns fast at ``rx_data[6]`` to ``flags_odd[72]/SCD`` (8
  endpoints), -0.182 ns typical, -0.028 ns slow; removal -0.147 ns slow in
  shift and capture from ``spi_cs_n`` to the SPI ``address`` registers (9
  endpoints), -0.073 ns typical, -0.038 ns fast. The flow's check and
  sign-off now agree on every figure read.
- electrical: the check's 3 slew and 6 capacitance misses (worst
  ``read_word[5]`` of bank 1, 388.9 fF against 300).
- grid: every supply pin on its net, the ECO's 533 dont_touch cells
  included; the group fails only on the stale pending row ``mwf_chip:grid``.
- clocks: every item met, the port-register window in shift included, now
  that the divider is held in reset in test mode (rel-1: 2.369 ns against
  1.2 ns); the group fails only on the stale pending row ``mwf_chip:clocks``.
- ir: met, 3.818 mV (0.35%) at ``test=virus``'s power; the group fails only
  on the stale pending row ``mwf_chip:ir``.
- parasitics: fails on one net, ``net45165``, which has no wire: a
  ``rebuffer45166`` (``buf_2``) whose only loads are four antenna diodes.
  The repair moved the buffer's real loads while the diodes were detached,
  and the diodes, put back on the buffer's net, left a net that no round
  routed. The ECO does not yet remove a driver left with diodes alone.

Not run on int-6: DRC, LVS, the rest of sign-off, scan capture, BIST, virus
power and IR, views.
