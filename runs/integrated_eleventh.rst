Run int-11
==========

int-11 is ``make signoff NUM_CORES=8`` on a clean clone, started at 03:50 on
commit e874c9a. The SRAM output rule below (2012da6) and its note in the
implementation notes (d69912f) went into the clone during global routing,
before the ECO began, and the stages up to the routed database read neither
file, so int-11 is the run that a clean checkout of d69912f makes. Its
routed database before the ECO is int-10's: the logs of every stage up to
routing match int-10's line for line, apart from paths, run times and the
last summary line.

SRAM outputs near their limit
-----------------------------

int-10 ended with one capacitance miss, bank 1's ``A_DOUT[41]`` at 65.4 fF
against the 64 fF that the SRAM's Liberty allows on ``A_DOUT``, on a net whose
pins the last pass did not change. Its previous pass had ended the same way
on bank 4's ``A_DOUT[33]`` (70.4 fF). On int-10's final layout 13 SRAM outputs
read above 80% of the limit (51.2 fF) and three above 60 fF::

    65.4 fF  g_bank[1] A_DOUT[41]
    61.8 fF  g_bank[7] A_DOUT[12]
    61.0 fF  g_bank[1] A_DOUT[46]
    58.3 fF  g_bank[2] A_DOUT[17]

The ECO's ``repair_design`` runs with a 20% capacitance margin, and in
int-10's third pass it reported 89 capacitance violations and put in 9
buffers, leaving this net alone at 60.4 fF, above that margin. We have not
traced why inside the repair. The ECO's own buffering (``eco_buffer_misses``)
acted only on pins already over the limit. A pass that routes a neighbouring net again can push such a
net over, and then the next pass must repair it, which leaves the last pass
with a fresh chance of a miss.

From 2012da6 ``eco_buffer_misses`` also buffers every SRAM output above 80%
of its limit, read from each SRAM's slow Liberty, with the same ``buf_8``
beside the pin that it puts after a driver over its limit. These read paths
have about 4.8 ns of setup slack, and the buffer costs about 0.02 ns. On
int-10's final database, loaded in a test script, the rule selects exactly
the 13 nets above, and each SRAM pin then drives 8.7 fF. Probe pass-10b, one
ECO pass with the rule on int-10's final database (``make do-eco
ECO_PASSES=1 NUM_CORES=6`` in a separate clone), buffered those 13 nets and
ended clean in the ECO's check: setup +0.031 ns, hold +0.027 ns at the fast
corner, no slew, capacitance or fanout miss and no antenna net.

ECO
---

The flow reached the routed database at 05:33, and the four passes took 57,
30, 29 and 31 minutes with their extractions and checks.

==========================  =======================  =======================  =======================  =======================
check after the pass        pass 1                   pass 2                   pass 3                   pass 4
==========================  =======================  =======================  =======================  =======================
setup, func slow            +0.040 ns                +0.093 ns                +0.101 ns                +0.098 ns (``rx_ready``)
hold and removal, fast      -0.060 ns, 7 endpoints   -0.003 ns, 1 endpoint    -0.004 ns, 1 endpoint    -0.004 ns, 1 endpoint
slew, slow                  7 pins over              met                      met                      met
capacitance, slow           4 pins over              1 pin, bank 1 SRAM       met                      met
                                                     ``A_DOUT[9]``, 67.1 fF
diode nets kept             23                       1                        2                        1
buffers from the repair     381 on 553 nets          37 on 114 nets           12 on 85 nets            1 on 69 nets
SRAM outputs buffered       16                       7                        5                        0
near their limit
cells new or changed        3,716                    414                      103                      4
nets routed again           9,009                    3,747                    2,147                    556
==========================  =======================  =======================  =======================  =======================

Compared with int-10, the first pass ends with setup met (int-10: -0.096 ns)
and with fewer diode nets kept (23 against 130), since every pass now holds a
diode net to its own driver's limit. Capacitance is met from the third pass
on, and no pass after the first leaves a slew miss.

The rule did not stop the second pass's miss. Bank 1's ``A_DOUT[9]`` read
under 51.2 fF when the pass began, so it was not buffered, and the pass's
routing put it at 67.1 fF. Its extraction after the pass holds 57.5 fF
(before the slow corner's factor of 1.12), of which about 40 fF is coupling
to neighbouring nets (19.5 fF to one of them), so the net's load follows its neighbours' wires as much as its own.
The third pass buffered it. A rule held to 80% covers the net's own detours
but not a jump of 30%. On int-10's final layout 85 SRAM outputs are above
40 fF and 160 above 30 fF.

The miss that is left
---------------------

From the second pass on, one hold endpoint stays short at the fast corner in
shift and capture: ``u_core/u_link_rx/taken_toggle``, whose ``D`` comes from
the ``rx_sof`` pad through two hold delay cells and a few gates. In those modes the tester moves ``rx_sof`` 0 to 16 ns after the
clock, and the clock reaches the register through the receive clock's test
multiplexer::

    rx_sof (in)                          0.000
    u_pad_rx_sof/p2c (sg13g2_IOPadIn)    0.050
    u_core/u_link_rx/hold43516/X         0.342
    u_core/u_link_rx/hold43493/X         0.732
    ...
    taken_toggle/D                       1.059   data arrival time
    taken_toggle/CLK                     1.114   (+0.050 uncertainty, -0.100 hold time)
                                        -0.0042  slack (VIOLATED)

The second pass's hold repair took it to +0.010 ns in the ECO's view, and
the extraction after its routing read -0.003 ns. In the third and fourth
passes the hold repair found it at -0.004 ns, put no cell on its path and
ended with no endpoint below +0.056 ns. The same repair, run alone on the third pass's database in a
test script, shows why: it tried a change on the ``rx_sof`` pad's nets, took it
back, and left those nets with Steiner estimates. The pad's net then read
0.049 pF against 0.025 pF extracted, the first delay cell's output 0.037
against 0.027 pF, and the path's hold slack +0.057 ns. This is the error
that ``eco_restore_extracted`` undoes after the repairs (int-7 found it on the
``spi_cs_n`` pad's net), but it acts inside the repair, which therefore sees
nothing to fix. The setup slack at the pin is 1.73 ns in func at the slow
corner, so a delay cell there costs nothing else.

From 6213dc2 the ECO's test-mode delay step, which already gives reset pins
and chain-input scan data pins their own delay cells on the extracted view
after the repairs, also takes any data pin that still misses hold in a test
mode. On the third pass's database in the same test script it puts one
``dlygate4sd3_1`` in front of ``taken_toggle/D``, which then reads +0.227 ns
of hold with 1.11 ns of setup left. 6213dc2 came after int-11's ECO had
ended, so int-11 does not contain it.

Sign-off
--------

``make signoff`` wrote the final report, the GDS and the views, and started
its sign-off run (``signoff run signoff/mwf_chip.toml --record -j 8``) at
08:17 beside its own checks. The pending rows of a9a872d (the electrical row
taken out, a slack row for the hold miss) went into the clone after the ECO's
last check and before the sign-off run began. It ended at 08:58::

    PASS  electrical   37 of 37 items passed, 384 s
    OPEN  slack        79 of 81 items passed, 386 s
            fail hold/shift/fast_1p32V_m40C: -0.004064 ns (at least 0), rx_sof to u_core/u_link_rx/taken_toggle$_DFFE_PN0P_/D; 1 of 22039 endpoints miss
            fail hold/capture/fast_1p32V_m40C: -0.004064 ns (at least 0), rx_sof to u_core/u_link_rx/taken_toggle$_DFFE_PN0P_/D; 1 of 11710 endpoints miss
    OPEN  routing      5 of 6 items passed, 1472 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  lvs          26 of 26 items passed, 2475 s
    SIGNOFF OPEN mwf_chip (not signed off): 27 passed; open: routing, slack

The other groups pass as in int-10. Setup is met in every mode: +0.136 ns
on ``core_clk`` (a lane store select register) and +0.098 ns at ``rx_ready``
against its 9.6 ns budget. The drop at sign-off's own ``test=virus`` power
(116 mW in its analysis) is 3.82 mV on VDD and 3.14 mV on VSS. The routing
group's open item is the 'tool:' row: sign-off 1.6d still reads the 45
bond-pad ports on TopMetal2 as nets above Metal5.

Our own checks
--------------

All of them ran in the same ``make signoff`` on the final database and pass:

=============================  ===========================================  ================
check                          int-11                                       int-10
=============================  ===========================================  ================
core clock insertion           3.442 ns slow, 1.945 ns fast                 3.452, 1.931 ns
core clock skew                0.453 ns slow, 0.486 ns fast                 0.459, 0.466 ns
utilization                    52.44%                                       52.51%
TopMetal2 spacing              5.00 µm                                      5.00 µm
signal layers                  103,376 of 103,378 signal nets routed,       103,669 nets
                               every wire and via on Metal5 or below
scan shift                     16 of 16 chains                              16 of 16
scan capture                   16 of 16 chains                              16 of 16
memory BIST                    12 of 12 SRAMs                               12 of 12
four-state reset               no output X or Z, RTL and final netlist      pass
power virus                    ``capture_4``, 143.8 mW, 1.48 times the      1.48
                               workload's 96.8 mW
IR drop at 1.25 × the virus    VDD 7.15 mV (0.66%), VSS 6.42 mV (0.59%)     7.11, 6.41 mV
hand-off views                 every view read back (widest model gap       pass
                               0.032 ns, ``spi_miso`` hold, slow)
=============================  ===========================================  ================

Probe pass-11a
--------------

One ECO pass at 1e0e956 (with 6213dc2) on int-11's final database, four
threads, in a separate clone (``make do-eco ECO_PASSES=1``, then
``do-finish`` and ``signoff run --only parasitics,slack,electrical``). The
test-mode step put one delay cell in front of ``taken_toggle/D`` and the
round changed 2 cells and routed 264 nets again. The ECO's check then found
nothing: setup +0.1015 ns at ``rx_ready``, hold +0.0081 ns at the fast corner
(``u_link_rx/in_frame``), no slew, capacitance or fanout miss and no antenna
net. Sign-off's groups agreed::

    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  electrical   37 of 37 items passed, 338 s
    FAIL  slack        81 of 82 items passed, 339 s
            fail pending/*: nothing fails under the pending row mwf_chip:slack: remove the row
    figures: period_ns=7.3982 setup_slack_ns=0.10145 hold_slack_ns=0.008138

The one failure is the slack row of a9a872d, which has nothing left to hold
there. pass-11a had no GDS, DRC, LVS, drop or own checks, and it is not what
``make signoff`` builds from a clean checkout, which from 6213dc2 runs the
new step in every pass.

What was not checked
--------------------

int-11 does not contain 6213dc2, and no ``make signoff`` has run with it.
The SRAM output rule leaves nets that jump by more than a quarter of their
load in one pass, as bank 1's ``A_DOUT[9]`` did in the second pass. A later
pass has cleared each such net so far, but nothing bounds how many a pass can
leave.
