Fourth integrated layout (runs int-4 and int-4b)
=================================================

int-4 is the frozen RTL of 4fe9e03 on the fixed 2,933.28 µm outline, from the
global placement of int-3 (``3_3_place_gp.odb``, unchanged since nothing before
step 3_4 changed): placement and routing of 18b0568 with the ``rx_ready``
output stage placed at its pad, the tree stage of 72eabca, which puts the
``rx_clk`` mux back beside the ``rx_ready`` register, and the ECO of b3e1b00
with its antenna passes on the routed wires, its removal delays and its last
setup pass without buffer removal, then the new fill. Eight threads
throughout. int-4 still has the clock divider on a scan chain (the stitch of
35fecb9 came later). int-4b is int-4's ECO result run through the ECO again
from its own extraction (the passes of 993228c, at 4cf510e, which also removes
the dead mux copy), on five threads.

Placement and tree
------------------

Placement put the force gate, both registers that feed it and the ``rx_clk``
mux beside the ``rx_ready`` pad, above the frame SRAM's halo::

    [INFO FLW-0988] u_core/u_link_rx/_3176_ placed at (394.1, 537.7) um beside the rx_ready pad.
    [INFO FLW-0988] u_core/u_link_rx/ready_reg$_DFF_PN0_ placed at (400.1, 541.5) um beside the rx_ready pad.

The first tree stage then read ``rx_ready`` at -0.966 ns: the tree builder had
moved the mux that drives the ``rx_clk`` tree to (480, 1096) µm, in the middle
of its sinks, so the ``rx_clk`` pad drove 0.173 pF and the mux 0.139 pF (0.649
ns). The tree stage now puts the mux back beside the register before the
register goes on the mux's net, and the tree behind ``rx_clk_trunk``::

    [INFO FLW-0992] u_core/u_link_rx/ready_reg$_DFF_PN0_ moved from clknet_leaf_26_u_core\/rx_domain_clk
    to the rx_clk root u_core/rx_domain_clk beside u_core/u_clock_reset/u_rx_clk_mux/u_mux; ...

With that, ``rx_ready`` read -0.182 ns at the tree stage (placement
parasitics) and -0.068 ns at sign-off. At the slow corner with the derates the
path is 0.14 ns in the ``rx_clk`` pad, 0.24 ns in the mux, 0.41 ns from clock
to output, 0.22 ns in the force gate, 0.23 ns in the buffer that drives the
pad's input over 110 µm, and 3.58 ns in the 16 mA pad into 5 pF, against the
4.75 ns left of the 14.7964 ns period after the 9.6 ns output delay and the
0.444 ns uncertainty. The 30 mA pad is slower into 5 pF in the kit's tables
(3.54 ns against 3.40 ns with a 0.1 ns input edge), so the pad stays.

Global routing had no overflow (11,589,292 µm), and detailed routing ended with
0 violations after 29 minutes, with 120 nets over the antenna ratio.

ECO
---

The ECO read sign-off's extraction and every mode's SDC (two rounds, 68
minutes). Its view before, after the first round's repairs and after the
second round's routing:

================  ===================  ==============  ===============
scene             before               round 1         round 2 routed
================  ===================  ==============  ===============
func, slow        -1.601 (235 ends)    -0.070 (1)      -0.053 (1)
shift, fast hold  -1.169 (1,813 ends)  -0.022 (1)      +0.051
capture, fast     -1.111 (1,805 ends)  +0.052          +0.055
antenna nets      183                  0               0
================  ===================  ==============  ===============

The antenna passes on the routed wires closed what the single repair of int-3b
had left (183 nets before the first round, 149 after its route, then 21, 2
and 0 after each pass). The removal misses of the test modes closed once the
last setup pass could no longer remove the hold pass's buffers.

The ECO's own view did not hold after extraction of its result. The check
after the ECO, and sign-off on the same layout, read::

    func_slow      setup  -0.4286 ns     16 ends failing  u_core/g_lane[0].u_lane/bank_write_data[35]$_DFF_PN0_/D
    shift_fast     hold   -0.1232 ns     59 ends failing  u_core/g_bank[8].u_bank/u_ram/read_word[41]$_DFF_PN0_/RESET_B
    func_slow      max_capacitance   11 pins over  worst {u_core/g_lane[0].u_lane/u_store/u_store/_52157_/Y} 0.3000 0.3365

In the worst setup path a ``sg13g2_nor2b_1`` drives 0.067 pF with a 0.86 ns
edge. Its net was rerouted by the second round's antenna passes, which
rerouted more than the nets they were given, and inside the ECO session a net
that changed no pin keeps the parasitics of the extraction it started from. The
Makefile's ECO now runs in passes: each later pass starts from the previous
pass's database and a fresh extraction, and none runs once the check after a
pass finds nothing (``scripts/eco_clean.py``).

The tree builder also copied the ``core_div2_clk`` mux again, in the tree
stage, when it split the divider's clock net, and left the copy
(``clone_1_u_core/u_clock_reset/u_div2_mux/u_mux``) with no load and its
test-mode input open. The dont_touch that the tree stage sets on the mux comes
after the copy. ``flow/dead_cells.tcl`` now removes such copies in the tree
stage and at the start of the ECO.

Sign-off of int-4 (whole5)
--------------------------

``signoff run --record -j 9`` took 36 minutes and ended::

    SIGNOFF FAIL mwf_chip (not signed off): 24 passed; failed: structure, electrical; open: routing, slack, clocks

===========================  ======================================  =====================================
item                         int-3b (whole4)                         int-4 (whole5)
===========================  ======================================  =====================================
func setup, slow             -2.33 ns (``rx_ready`` register's D)    -0.429 ns (15 lane-store endpoints)
``rx_ready``                 -1.44 ns                                -0.068 ns
removal, shift and capture   -0.75 ns slow, -0.58 ns fast            met slow, -0.123 ns fast (58)
chain input hold, shift      -0.32 ns fast                           -0.019 ns fast (1)
electrical                   8 slew, 7 capacitance                   1 slew, 11 capacitance
antenna nets                 167                                     0
DRC                          GatPoly 14.35%, Metal2 34.89%           no marker
clock-pin slew, typical      216 ps at the ``rx_ready`` register     met
divider window in shift      2.69 ns                                 2.41 ns
structure                    the dead mux copy                       the dead mux copy
LVS, power, ir, gatesim      pass                                    pass (power 120.0 mW, VDD 0.35%)
===========================  ======================================  =====================================

Own checks on the final layout: utilization 52.16%, TopMetal2 spacing 5.00 µm,
signal layers, scan enable and the four-state reset simulation pass; the core
clock insertion is 3.389 ns slow and 1.887 ns fast (met) and the skew 0.948 ns
slow and 0.762 ns fast (against 0.6 ns): the rising leaves spread over 0.80 ns
and the ``core_div2_clk`` leaves come 0.32 ns before their mean, where the tree
stage had set them 0.1 ns after it. Scan shift passes on all 16 chains, the
BIST on all twelve SRAMs, and scan capture compares 82,640 bits equal with
the placed netlist. ``make capture-power`` fails on the dead copy's name (4
drivers without parasitics), so virus power and our own IR maps were not
measured on int-4.

int-4b: a second ECO pass on int-4's result
-------------------------------------------

int-4b takes int-4's ECO result (``6_1_fill.odb``) through ``make do-eco``
again, at 4cf510e and ade1f9f, on eight threads. Its first step removed the
dead copy and the tree buffer that had fed only the copy::

    [INFO FLW-0995] Removed clone_1_u_core/u_clock_reset/u_div2_mux/u_mux (sg13g2_mux2_2), whose outputs reach nothing.
    [INFO FLW-0995] Removed clkbuf_1_1__f_u_core\/u_clock_reset\/divider_clk (sg13g2_buf_8), whose outputs reach nothing.

(The first attempt removed the copy alone, and detailed routing then stopped
on the buffer's net, which had kept its driver and nothing else: DRT-0222.)
The pass started from the extraction that sign-off had read on int-4, so its
view began where whole5 ended (setup -0.429 ns on 16 endpoints, removal -0.123
ns on 59), and its first round repaired 78 cells and rerouted 2,002 nets, with
two antenna passes (46 nets, then 4, then none). The check on the pass's own
extraction then read:

================  ==================  ==================
scene             int-4 (whole5)      int-4b pass 1
================  ==================  ==================
func, slow setup  -0.429 (16 ends)    -0.055 (``rx_ready``)
shift, fast hold  -0.123 (59 ends)    -0.142 (5 ends)
capture, fast     -0.123 (59 ends)    -0.016 (1 end)
electrical        12 pins             0
antenna nets      0                   0
================  ==================  ==================

The lane-store setup, the removal and the electrical misses are gone. The
rerouting moved the ``rx_data`` chain inputs, whose hold at the fast corner now
misses by up to 0.142 ns (``flags_odd[84]``'s ``SCD``), and one capture-mode
input hold (``rx_data[11]``) by 0.016 ns. ``make do-eco`` went on into a second
pass for these; it was stopped after a few minutes, to leave time for the
sign-off run of this session, and pass 1's layout was finished and signed off
as it stood (whole6).

The layout is broken. whole6 ended in SIGNOFF FAIL (24 passed; failed:
routing, lvs, parasitics; open: slack, clocks), on these lines::

    fail opens: 764 of 103216 signal nets open: core_rx_data[0] (u_core/u_link_rx/u_frame_ram/port_data[0]$_DFF_NN0_/SCD
    on Metal1 at 397.800 545.700 um does not reach g_link_pads[0].u_pad_rx_data/p2c), ...
    fail slow_1p08V_125C: 764 of 103171 loaded nets have no or partial parasitics (unrouted or open?)

LVS matched 25 of its 26 items, and ``make capture-power`` stopped on 754
drivers without parasitics. The 764
nets are all but one of the 765 nets that carry antenna diodes, and none has a
wire in ``6_1_fill.odb``. Before each round's repair the ECO took every diode
off its net (so that repair_design would not count diodes as loads) and put it
back after, inside the incremental global route. A pin that leaves and rejoins
a net there costs the net its wires, and the second round of the pass changed
nothing else, so it ended without a detailed route. In int-4 the second round
did route, and so rerouted all of those nets after its timing repair: that
reroute, not the antenna passes alone, is where the ECO's view and the
extraction of its result parted. From f995f43 on, the ECO takes a diode off its
net only where the diodes push the net over the fanout limit, and routes those
nets again in the same round.

whole6 otherwise read ``rx_ready`` at -0.055 ns, the hold misses above, no
electrical miss and a clean structure check, but those timing figures stand on
a layout with open nets and are not counted as results.

int-4c: the same pass with the diodes left on their nets
--------------------------------------------------------

int-4c repeats int-4b's pass on int-4's ECO result at f995f43 (one pass, six
threads, 55 minutes), with the diodes taken off only the 294 nets that they
push over the fanout limit. It was not finished to GDS nor signed off; these
are the ECO's check on its own extraction, the figures that whole5 matched on
int-4. Every net with a diode (768) has its wires.

==================  ===================  ==================
scene               int-4 (whole5)       int-4c
==================  ===================  ==================
func, slow setup    -0.429 (15 ends)     -0.139 (9 ends)
shift, fast hold    -0.123 (58 ends)     +0.001
capture, fast hold  -0.123 (58 ends)     +0.001
electrical, slow    1 slew, 11 cap       1 slew, 1 cap
antenna nets        0                    0
==================  ===================  ==================

The ECO's own view after its second round still read only ``rx_ready``
(-0.068 ns), so the view and the extraction still part, by less: the second
round, which changed no cell, rerouted the 294 nets whose diodes had left
and rejoined them. The next layout runs with ``ECO_PASSES`` at 2, where a
second pass starts from this extraction.
