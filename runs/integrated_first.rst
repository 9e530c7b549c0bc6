First integrated layout (int-1)
===============================

Run int-1 takes the RTL of commit f0ae8dc (one lane, registered store writes,
held BIST request, flag words at constant offsets) from synthesis to a filled
GDS with seal ring, with scan flops and sixteen stitched chains, the supply pad
stubs, the clock taps, routing and the ECO stage. The flow is that of commit
4617753, with the divider tap of ``flow/clock_taps.tcl`` as committed after it
and the ECO stage's two fixes below. Six threads; about 3.5 hours of wall time
from synthesis to GDS, a third of it in detailed routing.

Stages
------

==================  =========================================================
stage               result
==================  =========================================================
synthesis           92,214 cells with the 65 pads and twelve SRAMs (about
                    80,900 logic cells besides 11,160 buffers), 2 minutes
floorplan           10,321 flops swapped for scan flops, every exception kept;
                    twelve pad stubs with 1,490 TopVia2 cuts
placement           16 chains of 645 to 646; core_clk −0.515 ns at the slow
                    corner with ideal clocks (clean clone, ci-place)
clock tree          core_clk rising sinks at 2.37 to 2.97 ns, SRAM clock pins
                    2.08 to 2.74 ns; after repair core_clk −0.008 ns,
                    ``rx_ready`` −0.93 ns, hold +0.24 ns (placement RC)
global route        no overflow (Metal2 44.5%, Metal3 43.5%); core_clk
                    −0.013 ns, ``rx_ready`` −0.97 ns, hold +0.27 ns; SRAM pin
                    hold +3.39 ns (A_DIN) and +3.67 ns (A_ADDR)
detailed route      36,346 markers in the first pass, none after 14
                    iterations, 49 minutes
ECO                 ``rx_ready`` register moved to the ``rx_clk`` tree root,
                    11 cells upsized, one hold buffer, 184 antenna nets
                    mended with 339 diodes and 64 jumpers, 222 nets routed
                    again with no marker left
final               utilization 47.1%; GDS with seal ring and fill
==================  =========================================================

The ECO stage failed once: the placement check after the fill found two
overlaps. Repair had upsized cells that were locked in place, and the legalizer
leaves locked cells alone, so an upsized cell overlapped its neighbour. The
stage now frees every locked cell whose master changed before it legalizes, and
the second attempt placed and routed clean. The placement check no longer stops
the stage: it writes ``eco_placement.rpt`` and sign-off's placement check
judges the result (it passed).

The ECO also takes the ``rx_ready`` register off its leaf of the ``rx_clk``
tree and clocks it from the tree's root net. That brought the port from
−0.65 ns to −0.34 ns at sign-off. The rest of the miss is the 16 mA pad, which
takes 3.58 ns into 5 pF of the 4.75 ns that the 9.6 ns output delay and the
uncertainty leave to the chip.

Sign-off, one group at a time
-----------------------------

The whole ``signoff run`` did not fit in this session, so the checks ran in
groups on the final database, each with its own output folder, with the
committed configuration (``[files]`` pointing at this run's results).

==============  ========================================================
check           result on run int-1
==============  ========================================================
size            passes
equiv           passes (scan_en held at 0)
rtl             passes
structure       passes once the scan lockup latches are listed
crossings       passes, 20 of 20 (the STATUS OR now registered)
placement       passes
macros          passes
grid            passes
routing         fails one item: the bond pad ports on TopMetal2 read as
                nets above Metal5 (listed with 'tool:')
antenna         15 nets over the ratio, worst 331 against 200
power           passes; test=virus takes 137.9 mW (73.0 mW of it the
                clock tree)
ir              passes: 0.39% (4.2 mV) at the virus's power, sources at
                the twelve pads
corners         passes
parasitics      passes
slack           ``rx_ready`` −0.345 ns; every other worst path ends on a
                scan data pin; shift and capture also miss recovery,
                removal and the ``tx_clk`` output
electrical      181 slew and 168 capacitance misses at the slow corner
clocks          port register skew 1.04 ns on core_clk (falling-edge
                SRAM ports), 0.54 ns on rx_clk, 1.90 ns in shift
sdc             passes
constrained     passes
exceptions      two capture-mode exceptions match no path
gatesim         passes, 22 of 22 (synthesized and final netlists)
lvs             passes, 26 of 26
drc             fails: TopVia2 width and space at one pad stub (TV2.a 180,
                TV2.b 512), Metal1 and TopMetal1 fill too close to drawn
                metal (M1Fil.c 50,190, TM1Fil.c 162), Metal2 to Metal5
                fill density short (M2.j, M2Fil.h to M5Fil.h); the
                front-end tables are clean
==============  ========================================================

Own checks on the final layout
------------------------------

=====================  =====================================================
check                  result
=====================  =====================================================
clock insertion        3.643 ns at the slow corner, over the 3.5 ns limit at
                       56 falling-edge SRAM input registers; 2.071 ns fast
clock skew             fails: the divider is clocked 0.31 ns after the pad on
                       purpose and the falling-edge registers arrive up to
                       3.64 ns, so the spread of all sinks is 3.34 ns slow;
                       the 864 falling-edge sinks alone spread 0.69 ns, the
                       9,180 rising-edge sinks 2.41 ns with the divider
clock-pin slew         no limit in the SDC, so nothing to hold
utilization            47.11%; 53% needs a die of 2,933.28 µm square
                       (8,604,132 µm²) with a core of 2,145.60 × 2,147.04 µm
TopMetal2 spacing      passes, closest wide pair 5.00 µm (the core ring)
four-state reset       RTL and final netlist: no output X or Z after reset
scan shift             all 16 chains return their pattern on the final netlist (645 or 646
                       shift cycles each)
=====================  =====================================================

A whole ``signoff run`` on this layout followed in the next session (whole1,
with the configuration of d993501, about two hours at four jobs). It gave the same
results as the groups, except that the exceptions check passed: the committed
capture constraints already matched their paths, and only the stale pending
row failed.

Not run or not checked: the power virus
on the final netlist with its own activity (the capture-virus
figures in ``power_virus.rst`` come from the routed database before the ECO),
and the kit's stricter antenna deck on the GDS.
