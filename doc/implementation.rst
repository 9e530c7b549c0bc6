Implementation after placement
==============================

The placed chip goes through the stock ORFS stages for the clock tree, global
and detailed routing and the final report, with hook scripts of our own at
each stage. An ECO stage then works on the routed database in a variant of its
own, and a KLayout script adds the seal ring and the density fill to the GDS
that ORFS streams. The settings are in the Clock tree, Routing and Finishing
sections of ``flow/config.mk``, and the make targets are:

=================  ============================================================
target             does
=================  ============================================================
``make cts``       clock tree and timing repair (ORFS ``cts``)
``make route``     global route, detailed route and filler cells (ORFS
                   ``route``)
``make eco``       the ECO on ``5_route.odb``, in the variant
                   ``FLOW_VARIANT_eco``
``make finish``    extraction, final report and ``6_final.odb`` of the ECO
                   variant
``make gds``       GDS, then seal ring and fill (``flow/gds_finish.py``)
``make signoff``   all of the above from the RTL, then the sign-off run and the
                   own checks listed in ``SIGNOFF_CHECKS``
=================  ============================================================

Each target checks its inputs like ORFS does, so a clean checkout builds from
synthesis. ``make flow-do-cts``, ``make flow-do-5_1_grt`` and the other
``flow-do-*`` targets, and ``do-eco``, ``do-finish`` and ``do-gds``, run one
stage on the results as they stand. ``make stage-report STAGE=4_cts
PARASITICS=placement`` prints the clock and timing figures of a stage at the
slow and the fast corner, one corner per session (``flow/stage_report.tcl``).
``PARASITICS`` is ``placement``, ``global_route`` or ``extracted``.

Clock tree
----------

The core tree runs from the ``clk`` pad near the middle of the south edge to
about 9,000 registers and the twelve SRAMs spread over a 2.3 mm core. We let
the ORFS tree builder (TritonCTS) make an H-tree of ``sg13g2_buf_16`` and
change four things around it.

Repeater distance. Liberty's fanout limit of 8 binds the tree, so leaf
clusters hold 8 sinks at most (``CTS_CLUSTER_SIZE``). With repeaters every
100 µm the H-tree had 18 to 19 buffers from root to register, each about
0.12 ns at the slow corner. At 300 µm (``CTS_BUF_DISTANCE``) it has 9 to 10,
and the wire between repeaters adds little, because a ``buf_16`` barely sees
300 µm of clock wire.

Pad buffer. The pad drove the 1.4 mm trunk to the middle of the core itself,
which took 0.72 ns. ``flow/pre_cts.tcl`` puts a ``buf_16`` right inside the
core in front of the pad, and the tree is built from its output.

SRAM clock pins. The tree builder gives macros a tree of their own and does not
balance it against the registers: the SRAMs were clocked 2.2 to 2.7 ns after
the pad, against 3.3 to 3.6 ns at the registers. A read has a whole period, so
that early clock did no harm there, but the SRAM inputs are launched on the
falling edge of ``core_clk`` and lost the difference from their half period
(``A_WEN`` setup was −0.28 ns). The pre-CTS hook therefore takes the
``A_CLK`` and ``A_BIST_CLK`` pins off the clock net, and ``flow/post_cts.tcl``
hangs both pins of each SRAM on the nearest register leaf with room for them.

Divider. ``core_div2_clk`` comes from a register clocked at the end of the core
tree, followed by its buffer, the test mux and a tree of its own. Its registers
were clocked 1.7 ns after the ``core_clk`` registers that feed them, which was
a 1.7 ns hold miss on every path into the link out. The post-CTS hook moves the
divider's clock pin to the pad buffer's net and lets ``repair_clock_nets``
buffer the 1.5 mm wire (``-max_wire_length 1000``, long enough to leave the
H-tree's own 300 µm segments alone). The divider then sees the clock at about
0.8 ns, and the ``core_div2_clk`` registers at the same time as the
``core_clk`` registers.

Forwarded clock. With the slow and fast corners in one session, the timer mixes
corners in ``tx_clk``'s latency and reported ``tx_data`` 4 ns short, which the
repair then chased for minutes. The flow takes ``tx_data`` and ``tx_sof`` out
of its own repair (``set_false_path`` in the post-CTS hook, which reaches the
flow's written SDC but not the committed constraints) and balances them by
hand: a ``sg13g2_dlygate4sd3_1`` in front of each data pad covers the fast
corner's hold (−0.14 ns without it). Sign-off and ``make stage-report`` time
these ports one corner at a time.

Timing repair after the tree reads the committed constraints again with the
clocks propagated (port budgets follow the tree) and runs ORFS's
``repair_timing`` for setup and hold at a hold margin of 0.03 ns
(``HOLD_SLACK_MARGIN``), then legalizes.

``rx_clk`` and ``spi_clk`` get short trees of their own from their pads (two
levels each). ``rx_ready`` is timed against the ``rx_clk`` pin, so its register
must sit at the pad on the shortest branch; that is a placement matter.

Global routing
--------------

Signals use Metal2 to Metal5 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``),
and TopMetal1 and TopMetal2 carry only the grid. ``flow/fastroute.tcl``
reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, which
keeps Metal2 free for pin access and roughly halves detailed routing. ORFS
reads that file at the floorplan, and ``flow/pre_grt.tcl`` reads it again, so
that an edit takes effect from global routing on.

The SRAM LEFs carry antenna areas on their pins (gate area on the inputs,
diffusion area on the outputs), so the router's antenna check and repair see
the SRAM nets like any other. ORFS routes, repairs design rules and timing
with the global-route parasitics, and repairs antennas in up to five rounds.
Global routing must end without overflow: detailed routing is started only
then.

Detailed routing
----------------

Filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap cells, which
break M1.b) are placed by ``flow/pre_drt.tcl`` before detailed routing, so the
router sees them. Antenna repair after detailed routing would need free sites,
so it is left to the ECO stage (``SKIP_ANTENNA_REPAIR_POST_DRT``).

ECO stage
---------

``flow/eco.tcl`` runs in the ECO variant (``FLOW_VARIANT_eco``), whose results
folder gets a copy of the routed ``5_route.odb`` and ``5_route.sdc``. It
extracts the routed wires and then, in this order:

#. takes out the fillers and locks every placed cell,
#. repairs setup and hold with the extracted parasitics,
#. puts diodes on every net that breaks the antenna rules,
#. legalizes (only new and resized cells move) and unlocks,
#. destroys the wires of every net that touches a new, resized or moved cell,
   routes those nets globally and then in detail,
#. places the fillers again and writes ``6_1_fill.odb`` and ``6_1_fill.sdc``.

The final report and the GDS of the ECO variant then come from the stock ORFS
steps (``do-6_report``, ``do-gds``).

GDS, seal ring and fill
-----------------------

ORFS streams ``6_1_merged.gds`` from the final DEF with the cell, SRAM and pad
GDS. ``flow/gds_finish.py`` adds the kit's seal ring (the ``sealring`` PCell of
``SG13_dev``, 70 µm at the die edge) and the density fill, both as plain shapes
in the top cell, and writes ``6_final.gds``, which is the GDS signed off. Fill
is drawn on the filler datatype 22 inside the seal ring, off the SRAMs and the
pad cells:

==============  =============  =============  ============================
layer           box (µm)       pitch (µm)     keeps off
==============  =============  =============  ============================
Metal1          3.5 × 3.5      5.0            own layer by 0.42 µm
Metal2          5 × 5          5.42           own layer by 0.42 µm
Metal3 to 5     3.5 × 3.5      5.5            own layer by 0.42 µm
TopMetal1, 2    5 × 10         8.05 × 13.05   own layer by 3 µm
Activ           5 × 4.4        5.85 × 8       every cell outline by 1.5 µm
GatPoly         5 × 1.4        5.85 × 8       every cell outline by 1.5 µm
==============  =============  =============  ============================

Metal1 inside the logic cells is dense, so their outlines stand in for it.
The filler cells hold nothing on Metal1 but the rails under the followpins, so
each run of fillers also gets Metal1 boxes 2.4 µm tall between the rails,
0.42 µm off the logic cells at its ends. Activ and GatPoly fill never lies over
a cell, so in the rows those layers come only from the cells themselves: that
is why the fillers are ``sg13g2_fill_8`` first (28% Activ and 28% GatPoly,
against 10% and 6% in ``fill_1``). The sizes follow the kit's own filler
scripts, which take too long on a 3 mm die. On the ``int_eco`` layout the whole
script takes 7 to 10 minutes on one core, most of it in the passes of smaller
boxes described below.

Metal2 to Metal5 need more than the boxes in the table, because the via pads and
short wires of the routed core leave few gaps that wide. After the first boxes
these layers get passes of smaller ones, placed with KLayout's ``fill_region``,
which picks the grid origin for each free polygon. Each pass keeps the layer's
fill space off the fill before it:

=============  ==========  ==========================================
layer          fill space  boxes of the passes, in order (µm)
=============  ==========  ==========================================
Metal2         0.42 µm     3 × 3, 2 × 2, 4 × 1, 1 × 4, 1 × 1
Metal3 to 5    0.6 µm      2 × 2, 4 × 1, 1 × 4, 1 × 1
=============  ==========  ==========================================

``fill_region`` keeps its margin only inside one free polygon, and two polygons
split by a thin keep-out can hold boxes closer than the 0.42 µm of MFil.b. The
script therefore drops both boxes of every such pair at the end of each layer
(on ``int_eco``, 254 boxes on Metal2, 216 on Metal3, 32 on Metal4 and 14 on
Metal5).

Drawn Metal2 covers only 13.8% of the die, against 31% for Metal3, and the
global minimum is 35% (M2.j). Metal2 therefore gets the largest fill box the kit
allows (5 µm, MFil.a2) at the smallest fill space (0.42 µm, MFil.b), which is
85% Metal2 wherever nothing is drawn, as in the band between the pad ring and
the core. That band is narrow beside an 800 µm density window and the pad cells
next to it hold little Metal2, so every window stays far below the 75% of
MFil.k. The routed core is where the smaller passes matter: the 0.42 µm
keep-out around its thin wires leaves 2.4 mm² of its 4.3 mm² free, in small
pieces.

The script does not read the metal inside the pad cells, so TopMetal1 and
TopMetal2 fill keeps 3 µm off their outlines. The Metal1 boxes in the filler
runs start 0.42 µm from the cell boundary, not from the bounding box, which
reaches 0.24 µm further with the NWell.

The densities of the finished ``int_eco`` GDS are below, measured over the die
and over the density deck's 800 µm windows at a 400 µm step. With 3.5 µm Metal2 boxes at a 5 µm pitch and
0.6 µm fill space, the same measure and the kit's density deck both gave 29.96%
for Metal2. On the finished GDS the kit's density deck reports the same global
figures and no violation.

==========  ======  =============  ======================
layer       global  windows        rules, global/window
==========  ======  =============  ======================
Metal1      43.67%  37.0 to 53.4%  35 to 60%, 25 to 75%
Metal2      35.76%  32.3 to 42.2%  35 to 60%, 25 to 75%
Metal3      43.37%  29.1 to 50.0%  35 to 60%, 25 to 75%
Metal4      45.84%  32.2 to 53.0%  35 to 60%, 25 to 75%
Metal5      46.51%  33.3 to 51.7%  35 to 60%, 25 to 75%
TopMetal1   49.14%  35.4 to 55.5%  25 to 70%
TopMetal2   41.82%  28.6 to 45.2%  25 to 70%
==========  ======  =============  ======================
