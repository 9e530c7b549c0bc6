Fifth integrated layout (run int-5)
===================================

int-5 is the frozen RTL of 4fe9e03 on the fixed outline, from the global
placement of int-3 (``3_3_place_gp.odb``, unchanged since nothing before step
3_4 changed), with the ``rx_ready`` output stage of 64146dc and the ECO of
946a407, which adds a delay cell in front of the clock divider. Six threads
throughout, beside the release run rel-1, so its stages took longer than
alone. It reached the ECO's check after its first pass; no GDS and no
sign-off run were made.

``rx_ready`` output stage
-------------------------

On int-4's layout sign-off read ``rx_ready`` at -0.068 ns. Both ends of the
path missed by the same amount, the ``rx_ready`` register on ``rx_clk`` and the
force register on ``core_clk``::

    base slack -0.067612 from u_core/u_link_rx/force_low$_DFFE_PN0P_/Q
    base slack -0.068064 from u_core/u_link_rx/ready_reg$_DFF_PN0_/Q

In the register's path the synthesized force gate (``sg13g2_nor2b_2``, whose
rising edge goes through two series devices) took 0.218 ns with a 0.258 ns
edge, and the ``buf_8`` that placement put behind it to drive the pad's input
took 0.231 ns. The force register drove 0.22 pF, because its other load sits
800 µm away in the receiver, and took 1.14 ns from clock to output.

A what-if on int-4's final database (OpenSTA with placement-estimated wires,
so only the differences count) compared the stages:

============================================================  =============  =============
stage after the registers                                     ready path     force path
============================================================  =============  =============
NOR2B and ``buf_8`` (int-4)                                   -0.174         +0.173
same, the force register's far load behind a ``buf_2``        -0.128         +0.883
AND2 of the register and the inverted force bit, ``buf_8``    -0.077         +0.808
NAND2 of the same and an ``inv_8`` driving the pad            -0.004         +0.863
============================================================  =============  =============

``flow/link_ready.tcl`` now builds the last form at placement: an inverter on
the force bit, ``sg13g2_nand2_2`` and ``sg13g2_inv_8`` beside the pad, both
marked as not to be touched, and a ``buf_2`` in front of each register's far
loads. The logic is the same (``rx_ready`` is the register and not the force
bit), which sign-off's equivalence check confirms on the final netlist.

Divider clock
-------------

On int-4 the ``core_div2_clk`` registers came 0.32 ns ahead of the rising
``core_clk`` leaves at the slow corner and 0.23 ns at the fast one, although
the tree stage had balanced them on estimated wires::

    [INFO FLW-0933] Divider on u_pad_clk_buffered: divider clock at 0.345 ns, core_div2_clk registers at 3.199 ns, core_clk sinks at 3.062 ns.

Extraction gave the rising leaves 0.29 ns less than the estimate and the
``core_div2_clk`` registers 0.74 ns less: their tree runs over long wires to
the east pads, which the estimate reads slowest. The ECO now measures both
means on its extracted view and puts one cell in front of the divider's clock
pin (``eco_balance_divider`` in ``flow/eco.tcl``). On int-4's ECO result::

    [INFO FLW-1002] core_div2_clk registers at 2.534 ns, core_clk registers at 2.844 ns in func_slow.
    [INFO FLW-1003] u_core/u_clock_reset/eco_divider_delay44669 (sg13g2_dlygate4sd2_1) in front of the divider's clock pin: 0.267 ns later, for 0.310 ns.

The first ECO of int-5 stopped at that step: ``set_mode`` does not change the
current scene once scenes are defined, so the capture scene, which has no
``core_div2_clk``, stayed current. The step now selects its scene with
``sta::set_cmd_scene`` and gives the last scene back at its end.

The rest of the skew
--------------------

Even with the divider balanced, int-4's leaves spread over more than 0.6 ns.
Its late arrivals at the slow corner, from its own extraction:

=====================================  ======  ============  ========
leaves                                 count   range (ns)    mean
=====================================  ======  ============  ========
rising ``core_clk`` registers          9,176   2.593-3.389   2.759
falling (SRAM input registers)         864     2.704-3.284   2.924
SRAM clock pins                        24      2.665-3.093   2.874
``core_div2_clk`` registers            19      2.440-2.486   2.457
=====================================  ======  ============  ========

8,755 of the 10,083 leaves lie between 2.7 and 2.9 ns. The tail above 3.2 ns
is 60 leaves: 16 bank 2 and bank 3 write-data and read registers at
(500-630, 2000) µm behind four leaf buffers on one level-9 buffer
(``clkbuf_9_225``), which drives 0.219 pF of wire after a level-8 stage of
0.49 ns, and the frame SRAM's falling-edge registers at 3.26 to 3.28 ns. At
the fast corner the falling tree ends latest (1.887 ns against a rising mean
of 1.367 ns), since the pad's fall lead shrinks there. Closing the skew
therefore needs those two branches shortened as well, which this run does not
attempt.

Results
-------

Placement, the tree, global routing (no overflow) and detailed routing (0
violations) ran as in rel-1. At the tree stage, on placement parasitics,
``rx_ready`` read +0.016 ns where int-4 had read -0.182 ns at the same stage.
The first ECO pass (95 minutes beside rel-1) placed the divider's delay cell::

    [INFO FLW-1002] core_div2_clk registers at 2.668 ns, core_clk registers at 2.916 ns in func_slow.
    [INFO FLW-1003] u_core/u_clock_reset/eco_divider_delay43890 (sg13g2_dlygate4sd1_1) in front of the divider's clock pin: 0.209 ns later, for 0.248 ns.

On the extraction after that pass, with the slow corner's libraries and
sign-off's functional constraints, the two ends of ``rx_ready`` read::

    rx_ready slack 0.140 ns from u_core/u_link_rx/ready_reg$_DFF_PN0_/Q
    rx_ready slack 0.926 ns from u_core/u_link_rx/force_low$_DFFE_PN0P_/Q

against -0.053 ns in rel-1, whose output stage is still the synthesized NOR
and its buffer. The ECO's check after the first pass read setup -0.431 ns on
19 lane-store endpoints, hold -0.075 ns on 5 chain inputs and -0.043 ns on 2
status synchronizer inputs at the fast corner, and 8 capacitance misses, the
same kind of remainder that rel-1's first pass left and its second pass cut
to -0.113 ns.

``make check-clock-tree``'s script on the database and nominal extraction of
that pass shows the divider balanced and the rest of the spread as in int-4,
whose placement int-5 shares:

======================================  =================  =================
figure                                  int-4 (final)      int-5 (ECO pass 1)
======================================  =================  =================
``core_div2_clk`` mean less rising      -0.302 ns          -0.039 ns
mean, slow
skew, slow                              0.948 ns           0.743 ns
rising leaves' spread, slow             0.796 ns           0.713 ns
skew, fast                              0.762 ns           0.518 ns
insertion, slow / fast                  3.389 / 1.887 ns   3.387 / 1.785 ns
======================================  =================  =================

At the slow corner the spread now runs from a falling-edge SRAM input register
of bank 1 (2.644 ns) to a bank 6 write-data register (3.387 ns) at the end of
one late rising branch, the same kind of branch as int-4's. rel-1, placed
afresh, had no such branch (rising spread 0.439 ns) and missed by 0.028 ns.
