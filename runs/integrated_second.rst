Second integrated layout (int-2)
================================

Run int-2 takes the frozen RTL (commit 4fe9e03: the lane's next-word contexts
registered) from synthesis to a filled GDS with seal ring, with the flow of that
commit (setup repair at placement), the ECO fix of 9f60d49 and the fill of
a443926. Synthesis through detailed placement is run place-lane3; the same
results, copied, went on through the tree, routing and the ECO. Eight threads;
about 45 minutes to placement and 2 hours 20 minutes from there to GDS on a
loaded machine.

Stages
------

==================  =========================================================
stage               result
==================  =========================================================
synthesis           92,243 cells with the 65 pads and twelve SRAMs
placement           core_clk +0.044 ns at the slow corner with ideal clocks
                    and scan flops (the same figure on a clean clone, ci-4);
                    setup repair resized 14 cells and added 7 buffers
clock tree          after repair only ``rx_ready`` misses (−0.83 ns, before
                    its ECO tap); 82 hold buffers
global route        no overflow; after repair ``rx_ready`` −0.86 ns is the
                    only setup miss, hold +0.03 ns; 846 antenna nets down to
                    0 in the route's own repair
detailed route      36,957 markers in the first pass, none at the end,
                    42 minutes; 177 nets over the antenna ratio after it
ECO                 ``rx_ready`` register moved to the ``rx_clk`` tree root,
                    5 cells upsized, one hold buffer, 319 diodes and 33
                    jumpers, 199 nets routed again with no marker left
final               flow timing −0.171 ns (``rx_ready``), 47.05% utilization;
                    GDS with seal ring and fill
==================  =========================================================

The first ECO attempt stopped in timing repair with ``RSZ-0074`` on the
``rx_ready`` register's output net, whose global route reached one of its two
pins once the register had moved onto the tree root. That net is now left as
routed (``set_dont_touch``); the path is bound by the output pad anyway, and
the second attempt ran through.

Sign-off in one run
-------------------

``signoff run signoff/mwf_chip.toml`` ran whole on this layout in 45 minutes at
six jobs (whole2). It failed only on the DRC check, whose pending row had
nothing left to hold: the kit's decks found no marker, fill and density
included. With the pending list brought up to date, whole3 repeated the run at twelve
jobs in 35 minutes and ended in SIGNOFF OPEN: 24 checks pass, and routing,
antenna, slack, clocks and electrical are open with their rows. Its figures are
in ``runs/signoff.csv``.

==============  ========================================================
check           result on run int-2 (whole2)
==============  ========================================================
drc             no marker (the 830 markers where a bond pad meets its
                I/O cell lie inside black boxes and are not counted)
lvs             passes
gatesim         passes on the synthesized and final netlists
equiv, rtl      pass (scan_en held at 0)
power           passes; test=virus takes 137.1 mW (72.0 mW of it the
                clock tree)
ir              passes: 0.38% (4.15 mV) at test=virus's power
exceptions      passes, 40 exceptions with their reasons
slack           core_clk −0.515 ns on 124 lane store endpoints (a one-hot
                write enable across its entry), ``rx_ready`` −0.209 ns,
                input hold −0.042 ns fast; in shift and capture rst_n
                removal −1.56 ns and chain-input hold −2.04 ns
electrical      186 slew and 162 capacitance misses at the slow corner,
                the rx_clk and spi_clk tree roots over the fanout limit
antenna         18 nets, worst 272 against 200
clocks          rx_clk port skew 0.63 ns, shift port skew 2.01 ns, one
                clock pin at 196 ps typical against 150
routing         the bond-pad ports read as nets above Metal5 ('tool:')
==============  ========================================================

The lane store miss was hidden on int-1 under the scan data pin paths, which
the constraints of 74bee4a now cut. The flow's own extracted timing of the
final report read it as met, so the flow and sign-off disagree by about 0.5 ns
on these endpoints, which was not explained in this run.

Own checks on the final layout
------------------------------

=====================  =====================================================
check                  result
=====================  =====================================================
clock insertion        3.528 ns slow at two falling-edge SRAM input
                       registers, over 3.5 ns; 1.935 ns fast
clock skew             3.237 ns slow, 1.807 ns fast over all sinks; rising
                       edge 2.307 ns with the divider, falling edge 0.474 ns
utilization            47.05%; 53% needs a die of 2,933.28 µm square
                       (8,604,132 µm²), core 2,144.16 × 2,147.04 µm
TopMetal2 spacing      passes, closest wide pair 5.00 µm
signal layers          passes, no signal wire or via above Metal5
scan enable            passes, 10,330 SCE pins behind buffers from scan_en
four-state reset       RTL and final netlist: no output X or Z after reset
scan shift             all 16 chains return their pattern on the final netlist
capture virus          1.43 times the workload (163.5 against 114.6 mW)
IR at 1.25 × virus     VDD 24.20 mV (2.24%), over 21.6 mV at one clock buffer
                       beside the north-east SRAM; VSS 11.88 mV (1.10%)
=====================  =====================================================

Not run: the kit's stricter antenna deck on the GDS, and the clock-pin slew
script beyond its note that the SDC sets no limit.
