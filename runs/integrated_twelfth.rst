Run int-12
==========

int-12 is ``make signoff NUM_CORES=8`` on a clean clone, started at 09:46 on
commit 168e04f, which holds the ECO's test-mode delay step for data pins
(6213dc2). Nothing went into the clone before the ECO ended. The pending
rows of d221455 (the slack row taken out) went in after the ECO's last check
and before the sign-off run began; no stage before the sign-off reads that
file. So int-12 is the run that a clean checkout of d221455 makes.

Its routed database before the ECO is int-11's: the logs of every stage up
to global routing match int-11's line for line apart from run times and the
last summary line, and detailed routing reports the same violation count and
wire length at every iteration.

ECO
---

The ECO's first extraction of the routed database ended at 11:24. The check
after the third pass found nothing, so ``make do-eco`` ran no fourth pass
(``make signoff`` allows four). The three passes took 52, 31 and 38 minutes
with their extractions and checks, and the whole ``make signoff`` took
4 h 56 min (09:46 to 14:42), 24 minutes less than int-11.

==========================  ==========================  ==========================  ==========================
check after the pass        pass 1                      pass 2                      pass 3
==========================  ==========================  ==========================  ==========================
setup, func slow            -0.072 ns, 1 endpoint       +0.097 ns (``rx_ready``)    +0.101 ns (``rx_ready``)
                            (a lane register)
hold and removal, fast      -0.062 ns, 7 endpoints      -0.004 ns, 1 endpoint       +0.008 ns
                                                        (``taken_toggle``)          (``u_link_rx/in_frame``)
slew, slow                  7 pins over                 met                         met
capacitance, slow           4 pins over                 met                         met
antenna nets                1                           0                           0
diode nets kept             23                          1                           1
buffers from the repair     381 on 553 nets             34 on 113 nets              8 on 78 nets
SRAM outputs buffered       16                          9                           3
near their limit
test-mode delay cells       276                         90                          13
cells new or changed        3,723                       426                         75
nets routed again           9,027                       3,805                       1,586
==========================  ==========================  ==========================  ==========================

The first pass repairs as int-11's first pass did (the same 381 buffers on
553 nets and 112 resized cells), and its test-mode step now also gives data
pins their delay cells: 3,723 cells new or changed against int-11's 3,716.
The routing that follows differs, and the check reads one lane register at
-0.072 ns of setup where int-11 read +0.040 ns; the second pass repaired it.

The second pass left ``u_link_rx/taken_toggle`` at -0.004 ns, as int-11's
second pass did. Its hold repair had taken the pin to +0.004 ns, so the
test-mode step, which takes a data pin only below zero, left it alone, and
the pass's routing and extraction then read -0.004 ns. The third pass's step
found it at -0.004 ns on the extracted view and gave it a delay cell, as the
test script on int-11's third pass had shown. No SRAM output went over its
limit in any check of this run.

Sign-off
--------

``make signoff`` wrote the final report, the GDS and the views, and started
its sign-off run (``signoff run signoff/mwf_chip.toml --record -j 8``) at
13:49 beside its own checks. It ended at 14:36 (the lines below are the
groups named in this record, the routing line cut short)::

    PASS  electrical   37 of 37 items passed, 394 s
    PASS  slack        81 of 81 items passed, 398 s
    OPEN  routing      5 of 6 items passed, 1434 s
            fail top_layer: 45 nets above Metal5: clk on TopMetal2 at 1670.000 105.000 um, ... and 40 more [open: tool: ...]
    PASS  ir           2 of 2 items passed, 1352 s
    PASS  drc          3 of 3 items passed, 1700 s
    PASS  lvs          26 of 26 items passed, 2848 s
    SIGNOFF OPEN mwf_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The slack group passes in every mode and at both corners. Its figures
(``runs/signoff.csv``): setup +0.101 ns at ``rx_ready`` against its 9.6 ns
budget, +0.106 ns on ``core_clk`` in func, bist and capture (a lane register,
``recip_operand[32]``, from a lane store select register), and hold
+0.008 ns at the fast corner in shift and capture at ``u_link_rx/in_frame``
from the ``rx_sof`` pad. In func and bist the worst hold is +0.059 ns at the
fast corner. Electrical passes with no slew, capacitance or fanout miss. The
drop at sign-off's own ``test=virus`` power (120.1 mW in all) is 3.82 mV on
VDD and 3.14 mV on VSS. DRC finds no marker (density included), LVS matches
26 of 26 items, and the clocks group passes 35 of 35 items.

The one open item is the routing group's top layer, the 'tool:' row:
sign-off 1.6d still reads the 45 bond-pad ports on TopMetal2 as nets above
Metal5. ``make check-signal-layers`` stands in (below). Nothing else is open,
and ``signoff/pending`` holds that row alone.

Our own checks
--------------

All of them ran in the same ``make signoff`` on the final database:

=============================  ===========================================  ================
check                          int-12                                       int-11
=============================  ===========================================  ================
core clock insertion           3.431 ns slow, 1.952 ns fast                 3.442, 1.945 ns
core clock skew                0.443 ns slow, 0.487 ns fast                 0.453, 0.486 ns
utilization                    52.44%                                       52.44%
TopMetal2 spacing              5.00 µm                                      5.00 µm
signal layers                  103,376 of 103,378 signal nets routed,       103,376 nets
                               every wire and via on Metal5 or below
scan enable                    10,329 of 10,330 SCE pins from ``scan_en``,  pass
                               the clock divider's tied low
scan shift                     16 of 16 chains                              16 of 16
scan capture                   16 of 16 chains                              16 of 16
memory BIST                    12 of 12 SRAMs                               12 of 12
four-state reset               no output X or Z, RTL and final netlist      pass
power virus                    ``capture_4``, 143.7 mW, 1.48 times the      1.48
                               workload's 96.8 mW
IR drop at 1.25 × the virus    VDD 7.17 mV (0.66%), VSS 6.42 mV (0.59%)     7.15, 6.42 mV
hand-off views                 every view read back (widest model gap       pass
                               0.032 ns, ``spi_miso`` hold, slow)
=============================  ===========================================  ================

``make signoff`` ended with no make error in its log. The clock-path slew
script reports no limit to hold to, since the SDC sets no clock-path
transition limit; clock-pin slew at the typical corner is sign-off's clocks
group, which passes.

Weaknesses and what was not checked
-----------------------------------

The test-mode step takes a data pin only when its hold slack is below zero in
the view after the repairs, so a pin that the repair leaves a few
picoseconds above zero can fall below it after the pass's routing, as
``taken_toggle`` did in the second pass; the next pass then takes it. A pass
has so far always followed such a miss, but the rule holds no margin for it.
The SRAM output rule leaves nets that jump by more than a quarter of their
load in one pass (int-11's bank 1 ``A_DOUT[9]``); none did in this run, which
does not show that none can.

Sign-off's own notes name what its groups did not check on int-12, as on
int-11: the kit's extra DRC rules (not run for a design of over 10,000
cells), the inside of the SRAMs, pad and filler cells (black boxes), the
antenna ratio at the inputs of the output pads and bond pads (no
ANTENNAGATEAREA in their LEF), and the pads' own current in the drop.
