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
``make patch``     metal patches on the ECO's result (``flow/metal_patch.tcl``),
                   outside the chain: ``make finish`` does not run it
``make finish``    extraction, final report and ``6_final.odb`` of the ECO
                   variant
``make gds``       GDS, then seal ring and fill (``flow/gds_finish.py``)
``make signoff``   all of the above from the RTL, then the sign-off run and the
                   own checks listed in ``SIGNOFF_CHECKS``
=================  ============================================================

Each target checks its inputs like ORFS does, so a clean checkout builds from
synthesis. ``make flow-do-cts``, ``make flow-do-5_1_grt`` and the other
``flow-do-*`` targets, and ``do-eco``, ``do-patch``, ``do-finish``, ``do-gds``,
``do-views`` and ``do-signoff``, run one stage on the results as they stand. ``make stage-report STAGE=4_cts
PARASITICS=placement`` prints the clock and timing figures of a stage at the
slow and the fast corner, one corner per session (``flow/stage_report.tcl``).
``PARASITICS`` is ``placement``, ``global_route`` or ``extracted``.

Clock tree
----------

The core tree runs from the ``clk`` pad near the middle of the south edge to
about 9,200 rising-edge registers, 864 falling-edge registers (the SRAM input
registers, each behind a clock inverter) and the twelve SRAMs. The ORFS tree
builder (TritonCTS) makes H-trees of ``sg13g2_buf_16``, and the hooks around it
shape the result. The limits, and the pins that they count, are in the
specification (*Clocking and reset*, *Clock trees*).

Repeater distance. Liberty's fanout limit of 8 binds the tree, so leaf
clusters hold 8 sinks at most (``CTS_CLUSTER_SIZE``). With repeaters every
100 µm the H-tree had 18 to 19 buffers from root to register, each about
0.12 ns at the slow corner. At 300 µm (``CTS_BUF_DISTANCE``) it has 9 to 10.

Pad buffer. The pad drove the 1.4 mm trunk to the middle of the core itself,
which took 0.72 ns. ``flow/pre_cts.tcl`` puts a ``buf_16`` right inside the
core in front of the pad, and the trees are built from its output.

Falling-edge tree. The pad falls about 0.8 ns slower than it rises at the slow
corner (0.55 ns at the fast one) with the 0.5 ns board edge, so on one tree the
falling-edge registers came 0.9 ns after the rising ones and set both the
insertion and the skew. The pre-CTS hook clones the clock inverters next to
their registers (``repair_clock_inverters``, which the tree step would run
anyway) and moves them to a net of their own, ``core_clk_fall``, behind a
``buf_16`` beside the pad buffer. The tree builder then gives that net a tree
of its own. It hangs the root behind the small tree that it builds for the test
clock muxes, so ``flow/post_cts.tcl`` puts the root back on the pad buffer's
net.

Balance. The post-CTS hook puts a second ``buf_16`` in front of everything else
on the pad buffer's net, and then delay cells in front of the earlier of the two
trees until the latest sinks of both meet. Each cell is chosen among the
``dlygate4sd`` cells and the buffers as the slowest one that does not pass what
is left, so the later tree (the falling one) still sets the insertion, and up to
four go in a chain. The figures are read at the slow corner from
``report_arrival -scene slow``, because with both corners loaded a pin's arrival
property mixes them for the falling-edge registers. On int-2's placement the
rising tree took a ``dlygate4sd2_1`` (0.39 ns). At the fast corner the pad's
lead and the cells both shrink, so the falling-edge registers end up about
0.2 ns later there than at the slow corner, relative to the rest.

SRAM clock pins. The tree builder gives macros a tree of their own and does not
balance it against the registers, so the pre-CTS hook takes the ``A_CLK`` and
``A_BIST_CLK`` pins off the clock net. After the tree each SRAM gets a
``buf_8`` of its own for both pins, just outside its pin edge, on the net that
feeds the nearest register leaf, so that it is clocked with the registers. On
a register leaf itself the two pins slowed the leaf's edge to 196 ps at the
typical corner.

Leaf buffers. A leaf of the core trees drives eight sinks at most within
50 µm, which a ``buf_8`` does with a fast edge. The tree builder puts a
``buf_16`` on every leaf, and rows of them beside an SRAM's registers made the
worst supply drop of int-2, so every leaf buffer whose sinks lie within 100 µm
is resized to ``buf_8``. The few wider leaves (the ``core_div2_clk`` registers
beside the east pads) keep their ``buf_16``.

Fanout. The tree builder leaves the roots of small trees (``rx_clk`` with 32
leaf buffers, ``spi_clk`` with 16) driving every leaf. Each clock net with more
than 8 loads gets one more level: its loads are split in halves by location
until each group has 8 at most, and each group gets a ``buf_16`` at its centre.
Every load of that net moves down one level, so the tree stays balanced.

Divider. ``core_div2_clk`` comes from a register on ``core_clk``, followed by
its buffer, the test mux and a tree of its own, which together take about 2.8 ns
at the slow corner. The divider's clock pin is the root of that tree, so the
hook moves it to the latest ``buf_8`` or ``buf_16`` net of the core trees that
is at least 0.1 ns earlier than the mean of the ``core_clk`` leaves less that
delay, lets ``repair_clock_nets`` buffer the long wire
(``-max_wire_length 1000``, long enough to leave the H-tree's own 300 µm
segments alone), and puts a small buffer in front of the clock pin if the ``core_div2_clk`` registers still
come early. They are aimed 0.1 ns after the mean, since at the fast corner they
come about 0.1 ns earlier against it. On int-2's placement the divider took the
falling tree's root net, 0.49 ns from the pad. Its data loads go behind a
``buf_2`` of their own first: a hold buffer that the repair put on its output
took load off it and moved the ``core_div2_clk`` registers 0.14 ns early. The
repair may not resize the divider, its buffer or the mux (``set_dont_touch``).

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

``rx_clk`` and ``spi_clk`` get trees of their own from their pads, three levels
each after the fanout split. ``rx_ready`` is timed against the ``rx_clk`` pin, so
its register is clocked from the root of the tree, ahead of the buffers (the ECO
stage moves it there).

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
the SRAM nets like any other, though not the wire inside the SRAM; the diodes
that placement puts at the SRAM and pad pins (see *Floorplan*,
Placement) cover that. ORFS routes, repairs design rules and timing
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
#. in a pass's first round, splits clock drivers over the fanout limit of 8, puts a
   delay cell in front of the divider's clock pin (the one that brings the
   ``core_div2_clk`` registers nearest the ``core_clk`` mean at the slow and
   the fast corner together), delays the branches of the falling tree whose
   registers come more than 0.08 ns ahead of the falling leaves' median, and
   puts in front of the falling root the cell, if any, that gives the least
   skew over every leaf at both corners without taking the falling leaves past
   3.45 ns, and gives every register or SRAM clock pin whose edge is over
   0.175 ns at the slow corner a buf_8 of its own beside it, fed from the same
   net (int-14: two bank read registers 320 um down a branch, 223 ps slow and
   179 ps typical against sign-off's 150 ps at the typical corner; 0.175 ns
   stands for 140 ps by that ratio),
#. repairs slew, capacitance and fanout, and buffers what repair leaves over a
   limit on the extracted wires; for this step the antenna diodes leave every
   net that they take over the fanout limit of 8, because the repair counts
   them as loads and sign-off does not, except on a net above 80% of its
   driver's capacitance limit (from the slow Liberty) or of the slew limit,
   since a net that loses a pin also loses its extraction, and in int-9 the
   repair never saw such a net over its limit (``u_core/place38786``, 309.5 fF
   against 300 after three passes), and it buffers every SRAM output above 80%
   of its 64 fF limit as well, since the router takes such a net up again
   whenever a pass works near it (int-10: bank 1's ``A_DOUT[41]`` went from
   60.4 to 65.4 fF in a pass that did not change its pins),
#. repairs setup and hold with the extracted parasitics; a net that a repair
   changes gets a Steiner estimate, whose capacitance ``flow/eco_rc.tcl``
   scales by the corner (1.12 slow, 0.88 fast, as sign-off extracts) and by
   1.111, the ratio of extracted to estimated wire capacitance over the
   signal nets of release run rel-1; setup is repaired to a margin of 0.1 ns
   and then 0.05 ns,
#. reads the extraction again on every net whose pins, cells and places are
   unchanged and estimates only the others, because a repair that tries a
   change and takes it back leaves a net with an estimate, and on a pad's net
   through the empty band between the pad ring and the core that reads about
   twice the extracted capacitance (int-7: 0.159 pF against 0.068 pF on the
   ``spi_cs_n`` pad's net, which hid a removal miss of 0.145 ns),
#. gives reset pins and chain-input scan data pins that miss hold or removal
   in the test modes their own delay cells up to a margin of 0.15 ns, up to
   four in series on a branch, each the largest that keeps 0.05 ns of setup
   and recovery in every mode, and does the same for any other data pin that
   still misses hold in a test mode, because ``repair_timing`` can read such a
   miss through an estimate of a pad's net and count it met (int-11:
   ``u_link_rx/taken_toggle`` at +0.057 ns in its view, −0.004 ns extracted),
#. for a data pin that still misses test-mode hold by less than 0.1 ns of
   margin, walks its worst test-mode hold path back from the pin and puts a
   delay cell in front of the first cell input on it whose paths in every mode
   keep 0.05 ns of setup with that cell in, up to six cells a pin, since the
   pin's own net can be shared with a functional setup path that has no room
   while an earlier net of the short path is not (int-13:
   ``u_link_rx/word_count[6]`` from the ``rx_sof`` pad, hold −0.297 ns in
   shift and capture against +0.066 ns of functional setup at the pin); the
   launch clock path, ports and pad cells take none, and a cell that does not
   raise the pin's hold slack comes out again,
#. for a functional endpoint below 0.03 ns of setup, makes the delay cells on
   its worst path smaller one size at a time (dlygate4sd3 to sd2 to sd1 to
   buf_2) while every hold path through each cell keeps 0.05 ns in every mode,
   since the setup repair neither removes nor shrinks them (int-14:
   ``u_link_rx/data_reg[4]`` from the ``rx_data[4]`` pad at −0.004 ns behind
   five dlygate4sd3_1 cells, with 0.35 ns of test-mode hold to spare),
#. takes out any buffer that repair left driving nothing but antenna diodes,
#. puts diodes on every net that breaks the antenna rules,
#. legalizes (only new and resized cells move, the routed database's FIRM cells
   among them) and unlocks,
#. destroys the wires of every net that touches a new, resized or moved cell,
   routes those nets globally and then in detail,
#. puts diodes on the routed wires against cumulative antenna limits 10% below
   the LEF's (``eco_repair_near_car``) and routes them, then against the LEF's
   own limits until the checker names no net: the kit's LEF gives each metal
   layer a cumulative limit of 200 and no partial one, ``repair_antennas``
   applies its ``-ratio_margin`` to partial ratios only, and on the GDS of
   int-17 the kit's deck found six gates at 200.0 to 200.5 that the checker,
   reading the LEF models, put at 199.5 to 199.9; on int-17's ECO database the
   10% margin named 146 nets and put in 271 diodes,
#. places the fillers again and writes ``6_1_fill.odb`` and ``6_1_fill.sdc``.

These steps make one round. Nets that the router moved without a change of
their own keep their old parasitics inside a round, and the nets that the
repairs changed keep their estimates until they are routed, so a pass that
ends clean in its own view can still miss in a fresh extraction. Each pass
therefore ends with a fresh extraction and a check of its own
(``flow/eco_check.tcl``: every scene's setup and hold, every corner's slew,
capacitance and fanout limits, and the antenna checker), and the next pass
starts from that database and extraction. The passes go on until a check
finds nothing, up to ``ECO_PASSES`` (6 by default). A pass can end worse than
the one before it: in int-17 the checks after three passes read setup
−0.165, −0.085 and −0.344 ns at the slow corner. ``scripts/eco_clean.py``
ranks each pass by its check, first by its most negative slack and then by
its count of pins over a limit and antenna nets, keeps a copy of the best
one's database and extraction in ``results/.../base_eco/best``, and when the
last pass is not clean, that copy and its reports go on to the finish, and
the Makefile prints a warning that names the pass. A pass has one round by
default (``ECO_ROUNDS``): in int-6 and int-7 a second round's new delay cell
had no access point for its pin and the router stopped (DRT-0073).

Metal patches
~~~~~~~~~~~~~

The router checks its wires against the technology LEF, and the kit's DRC deck
can still find a notch inside one net where a wire, a via pad and a router
patch meet with 5 nm offsets. Run int-15 had one, an M2.b marker of 0.2099 µm
on the reciprocal's net ``_04360_``. ``flow/metal_patch.tcl`` (``make patch``)
reads the rectangles of ``flow/metal_patches.txt`` and adds each one to its
net's routed wire as a ``RECT``, the form the router uses for its own patches,
so the DEF, the GDS and the extraction all carry it. A rectangle goes in only
where the net has shapes on that layer under it, where it stays inside their
bounding box, and where no shape of another net (wires, router patches, special
wires, cell pins and obstructions) comes within the layer's minimum spacing.
Otherwise it is left out with a warning, and the DRC of the finished GDS
judges the layout as it is. The step keeps the ECO's result as
``6_1_eco.odb`` and writes ``6_1_fill.odb`` from it, so it can run again.
``make test-metal-patch`` plays three rectangles that each break one
condition on int-15's ECO result and expects all three to be left out.
The step and its test stay in the tree outside the build and CI: ``make
finish`` follows the ECO directly, since the one patch is of int-15's
routing, which int-16 was built from (448fcd4, where ``make finish`` ran the
step), and int-17 and int-18 route ``_04360_`` without Metal2 there.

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
