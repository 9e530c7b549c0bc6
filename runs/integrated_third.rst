Third integrated layout (int-3 and int-3b)
==========================================

Run int-3 rebuilds the frozen RTL (commit 4fe9e03, its synthesis taken from
int-2) on the outline fixed at RTL freeze: a 2,933.28 µm square die with a
2,144.16 × 2,147.04 µm core at the 393.12 µm inset. The bank columns, channels,
band and corner SRAMs are placed by the same scripts, which find the core edges
by query, and the power grid keeps its base pitch (10 µm TopMetal1 and
TopMetal2 straps at 100.8 µm). Run int-3 went on through routing with the clock
tree of int-2. Run int-3b takes the placement of int-3 through the new clock
trees, routing and the new ECO to the final layout that is signed off.

Outline and placement
---------------------

The first placement attempt stopped in the scan stitching::

    [ERROR FLW-0934] u_core/u_link_rx/u_status_sync/sync_stage1\[4\]$_DFF_PN0_ drives 0 second stages.

Timing-driven global placement had put that synchronizer's two stages apart and
left a buffer on the wire between them. The stitching now takes such buffers out
and moves the first stage onto its second, which detailed placement then
legalizes (af3978e); on int-3 that was one buffer.

The placement repair now also works with the wire capacitance that sign-off
reads at each corner (``flow/set_rc.tcl``, see ``runs/timing_correlation.rst``).

==========================  ==================================================
item                        int-3 placement (``scripts/check_floorplan.tcl``)
==========================  ==================================================
die                         2,933.28 × 2,933.28 µm, 65 pads in order
macros                      twelve, banks in two columns with 100.5 µm channels
placed utilization          49.1% (cells 1,407,133 µm², SRAMs 851,168 µm²,
                            core 4,603,597 µm²), before the tree and repair
spine density               37.8% of 764,508 µm² (limit 65%)
keep-out                    no cell within 20 µm of a macro
scan                        16 chains of 645 to 646 flops, 25 lockup latches
core_clk setup, placed      −0.042 ns with ideal clocks and the slow corner's
                            capacitance (``check-placed``); only ``rx_ready``
                            misses in the repair's own view
==========================  ==================================================

Floorplan, placement and repair took 13 minutes at eight threads.

Routing with the old tree (int-3)
---------------------------------

With the clock scripts of int-2, global routing had no overflow (32.4% of the
resources) and detailed routing ended with no marker after 43 minutes, with 134
nets over the antenna ratio. The old ECO then stopped in timing repair on a lane
store net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/g_lane\[0\].u_lane/u_store/u_store/_52880_/Y' ...

That is the failure that int-2 met on the ``rx_ready`` net; the new ECO counts
the design as unrouted for its repairs, so that changed nets get estimates.
int-3 was not taken further.

New clock trees and routing (int-3b)
------------------------------------

The clock tree stage of int-3b builds the falling-edge tree of the SRAM input
registers, balances it against the rising tree with a delay cell, hangs the
SRAM clock pins on leaf buffers of their own and splits the ``spi_clk`` root::

    [INFO FLW-0934] Rising sinks at 2.720 ns (latest 2.838), falling sinks at 3.216 ns (latest 3.502).
    [INFO FLW-0936] clk_rise_delay43677 (sg13g2_dlygate4sd3_1, driver sg13g2_buf_8): delayed by 0.706 ns for 0.664 ns.
    [INFO FLW-0937] Rising sinks at 3.426 ns (latest 3.544), falling sinks at 3.207 ns (latest 3.492).
    [INFO FLW-0933] Divider on core_clk_fall: divider clock at 0.499 ns, core_div2_clk registers at 3.531 ns, core_clk sinks at 3.407 ns.

After the tree's repair 451 endpoints still missed setup in the flow's view,
most of them the recovery of the falling-edge SRAM port registers from the core
reset (−0.34 ns at ``g_bank[5]`` ``port_address[7]``), since the rising tree now
launches the reset 0.7 ns later. The repair at global route left 15 endpoints
(``rx_ready`` worst). Global routing had no overflow (32.6%), and detailed
routing ended with no marker after 44 minutes (41,764 markers in the first
pass), with 135 nets over the antenna ratio. The tree took 7 minutes and global
routing 20.

ECO (int-3b)
------------

The new ECO (``runs/timing_correlation.rst``) first ran with
``flow/eco_ports.tcl``, a step that took the buffer out from in front of the
``rx_ready`` pad. Its first repair read ``rx_ready`` at −1.99 ns: on int-3b the
gate in front of the pad sat about a millimetre away and drove 178 fF into that
buffer. The step was changed to move the ``rx_ready`` register, its gate and the
force register to the core edge in front of the pad (eee2014). That run stopped
at once on the ECO's cell lock::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance u_core/u_link_rx/_3176_

With the cells freed first (8abd205) the ECO ran through, with one round
(``ECO_ROUNDS=1``, to leave time for a whole sign-off run in the session; the
default is two). Before the round, 213 nets broke the antenna rules. The round
added 181 ``repair_design`` buffers, resized 113 cells, added the hold buffers
and diodes, and rerouted 5,439 nets.
Its own report after the new extraction of the result::

    [INFO FLW-0980] final func_slow      setup  -2.3325 ns     20 ends failing  u_core/u_link_rx/ready_reg$_DFF_PN0_/D
    [INFO FLW-0980] final shift_slow     hold   -0.7496 ns     11 ends failing  u_core/u_clock_reset/u_core_reset/sync_stage2$_DFF_PN0_/RESET_B
    [INFO FLW-0980] final capture_slow   setup  -0.4324 ns     18 ends failing  u_core/g_lane[0].u_lane/bank_write_data[33]$_DFF_PN0_/D
    [INFO FLW-0981] final func_slow      max_slew           8 pins over  worst {u_core/u_link_rx/ready_reg$_DFF_PN0_/D} 2.5074 3.6217
    [INFO ANT-0002] Found 167 net violations.

The move was a mistake. The moved registers kept their nets to logic across
the core, and nothing repaired those nets, because the repair took their
parasitics from the old extraction: the register's D arrives 2.33 ns late with
a 3.6 ns edge, and the force register drives 200 fF into the gate, so
``rx_ready`` got worse, not better. HEAD no longer runs the step (cf7cb52).

Own checks on the final layout
------------------------------

==============================  ===============================================
check                           int-3b
==============================  ===============================================
utilization                     52.27% of the core (1,555,008 µm² of cells and
                                851,168 µm² of SRAMs over 4,603,597 µm²)
core_clk insertion              3.431 ns slow, 1.787 ns fast (limit 3.5)
core_clk skew                   0.782 ns slow (fails), 0.565 ns fast: the
                                ``core_div2_clk`` leaves arrive at 2.65 ns, the
                                ``core_clk`` leaves at 2.70 to 3.43 ns
signal layers                   no signal wire or via above Metal5
scan enable                     10,330 SCE pins driven from ``scan_en``
TopMetal2 spacing               5.00 µm closest on a run over 50 µm
four-state reset                no output X or Z, RTL and final netlist
scan shift                      16 of 16 chains return their pattern
scan capture                    8 patterns of two pulses, 82,640 captured bits
                                equal to the placed netlist's, 6,488 strobes
hand-off views                  written and read back; each Liberty model
                                within 0.05 ns of the layout at its ports
virus power and IR              not measured (see below)
==============================  ===============================================

The virus ranking on the final netlist again puts a scan capture cycle first
(``capture_4``, 9,076.5 weighted toggles per ns against 2,460.0 for the
workload), but the power run then stopped::

    FAIL power_virus_capture_4        4 drivers without parasitics in .../base_eco/6_final.spef

Timing repair in the clock tree stage had copied the ``core_div2_clk`` mux and
named the copy ``clone_1_u_core/u_clock_reset/u_div2_mux/u_mux``. The SPEF
writer keeps the ``/`` of that flat name, and the database's reader then finds
neither the instance nor its net (STA-1648, STA-1650), so the power and the IR
drop of int-3b were not measured. The copy has no load, and sign-off's
structure check also names its unconnected test-mode input. The clock tree
stage of dd600b4 keeps repair off the divider, its buffer and the mux.

Sign-off (whole4)
-----------------

``signoff run signoff/mwf_chip.toml --record`` ran on this layout at ten jobs
in 52 minutes (whole4) and ended in SIGNOFF FAIL: 21 checks pass (LVS,
gatesim, equivalence, the RTL comparison, crossings, power, mutants, coverage,
the goals with the die area among them), routing, antenna, slack, clocks and
electrical are open with their rows, and structure, ir and drc fail. The ir
check stopped on its configuration, whose supply sources still named the pad
positions of int-2's larger die::

    drop/VDD: power.sources: ['TopMetal2', 1456.0, 289.0] lies on no wire of VDD

The sources now name the pads of this die, checked against its supply wires,
and the ir check alone ran again (``--only ir``, run ir4, 13 minutes). It
passes at the power of ``test=virus``: VDD 3.6 mV (0.33%) at a clock buffer at
2,117, 1,425 µm and VSS 3.2 mV (0.30%), against sign-off's 1.6%. The other
failures were the
structure item above and the global density of two layers::

    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1466.64, 1466.64) in mwf_chip
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1466.64, 1466.64) in mwf_chip

The density deck reads GatPoly at 14.35% and Metal2 at 34.89%. The fill of
``flow/gds_finish.py`` met both on the larger die of int-2, where more of the
core was free. Both now stand in ``signoff/pending``.

==================================  ==================  ==================
item (slow corner unless named)     int-2 (whole3)      int-3b (whole4)
==================================  ==================  ==================
setup, func                         −0.515 (124 ends)   −2.33 (19 ends)
setup, lane store write enables     −0.515              met
``rx_ready`` output                 −0.209              −1.44
hold, func fast                     −0.042              met
removal, shift and capture          −1.56               −0.75
hold, chain inputs in shift         −2.04               −0.32 (fast)
slew / capacitance / fanout         186 / 162 / 2       8 / 7 / 0
antenna nets                        18                  167
clock pin slew, typical             196 ps              216 ps
port window, shift                  2.01 ns             2.69 ns
DRC                                 no marker           2 density rules
==================================  ==================  ==================

Not checked
-----------

int-3b's clock tree is that of 75be0a4; the later tree of dd600b4, which
balances the two trees more closely and keeps repair off the divider's mux,
was tried only on int-2's placement. The ECO ran one round, not the default
two. No layout has been built from HEAD.
