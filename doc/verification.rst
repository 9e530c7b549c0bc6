Verification
============

The reference model in ``model/`` computes every output word of the chip from
its inputs, bit for bit. ``model/gen_cases.py`` writes the testbench's input
streams and expected outputs into ``tests/cases/``, and the top-level testbench
``mwf_chip_tb`` plays a stream at the pads and compares every word that comes
out. The testbench was written from the specification and the interface
specification alone.

Case files
----------

A bench run ``+test=NAME`` reads ``tests/cases/NAME_stim.hex`` and
``tests/cases/NAME_expect.hex`` with ``$readmemh``. Both hold one 32-bit word a
line.

The stimulus is a list of commands, played in order. Bits 31:28 give the
command:

====  ==================================================================
code  command
====  ==================================================================
0     end of stimulus: wait for every expected word, then finish
1     link word: bit 16 is ``rx_sof``, bits 15:0 the word. Before a word
      with ``rx_sof`` the bench waits until it samples ``rx_ready`` high.
      Words of a frame go out on consecutive ``rx_clk`` edges
2     SPI write: bits 22:16 address, bits 15:0 data. The transaction starts
      at once and runs beside the link; commands after it go on at once,
      and the next SPI command waits for it to end
3     SPI read: bits 22:16 address, bits 15:0 the expected data; the
      stimulus waits for the read and compares it
4     idle: bits 23:0 ``rx_clk`` cycles with nothing sent
5     drain: wait until every expected result frame of the frames sent so
      far has been received
6     wait for the next expected result frame's ``tx_sof``
====  ==================================================================

The expected file holds the result words in order, bit 16 being ``tx_sof`` and
bits 15:0 the word, 256 lines a result frame. Outside a result frame
``tx_sof`` and ``tx_data`` must be 0.

Rules the generator keeps, so that every outcome is fixed:

- A parameter write placed among a frame's words (after its flag words) takes
  effect on the next frame. A write placed between frames is followed by an
  idle of at least 300 ``rx_clk`` cycles before the next frame.
- A BIST request (a write of CTRL with bit 1 set) placed among the words of
  frame n, or after it, lets frame n and every earlier frame complete. The
  matrices are then reset and the next frame has parity 0.
- A soft reset is asserted only after a drain, or after a command 6 (mid-burst).
  A frame sent while the soft reset is asserted is dropped and has no expected
  result.

Own checks
----------

Beside the sign-off, a few scripts measure what the sign-off does not. Each is
a make target, prints one ``PASS`` or ``FAIL`` line per item with its figure,
and exits non-zero on any failure or on an input it cannot read. Each has
been seen to fail on a broken input in ``tests/checks/``, and
``make test-own-checks`` runs them all on those inputs. The layout checks read
the final database of the flow variant given by ``FLOW_VARIANT``, with the
SPEF that the flow writes beside it (``FINAL_ODB`` and ``FINAL_SPEF`` override
both). The two clock checks instead time the slow corner with the max RC SPEF
of the hand-off views and the fast corner with the min RC one
(``SLOW_SPEF`` and ``FAST_SPEF``), which carry the kit's cut resistances and
the capacitance scaled by 1.12 and 0.88 as in the sign-off's own timing. The
flow's SPEF is nominal and has a tenth of those cut resistances, and on run
int-15 it read the fast corner's skew 0.035 ns higher and the slow corner's
0.028 ns lower than the corner files. ``PARASITICS=placement`` times a
database without routing on estimated wires, and the scripts then say so on
their first line.

=====================  ============================================  ==========================
target                 measures                                      limit
=====================  ============================================  ==========================
``check-clock-tree``   ``core_clk`` insertion and skew                3.5 ns, 0.6 ns
``check-clock-slew``   slew at every pin of the clock tree           the SDC's ``-clock_path``
                                                                     limit, where it sets one
``check-utilization``  cell and macro area over the core area        53%
``check-tm2``          spacing of wide TopMetal2 lines               5 µm
``check-antenna-gds``  antenna ratio on the GDS, block insides in,   200, no marker
                       a diode counted from the metal that joins it
``check-reset-xsim``   X or Z on an output in or after reset         none
``virus-rank``         weighted toggles per ns of each candidate     ranking only
=====================  ============================================  ==========================

Clock tree
~~~~~~~~~~

``scripts/clock_tree.tcl`` loads one corner per session (the target runs slow
and fast) with the functional constraints and propagated clocks. It reads the
arrival at every leaf that the specification counts (*Clocking and reset*,
*Clock trees*): the clock pins of the ``core_clk`` registers on either edge,
of the clock gates and both SRAM clock pins, and of the ``core_div2_clk``
registers from the ``clk`` port through the divider. The divider register,
found in front of ``core_div2_clk``'s source pin, is the root of that tree and
is left out. Each arrival is read from ``report_arrival``, less the time of the
clock edge that launched it, so the figure counts from the ``clk`` port and
includes the pad and the clock mux. Registers on the falling edge (the SRAM
input registers) count from that edge, so their figure includes the pad's
falling delay, which is several times its rising delay with the 0.5 ns board
edge. Insertion is the latest late arrival, and skew is the spread of the late
arrivals over all counted leaves; the spreads of the rising-edge, falling-edge
and ``core_div2_clk`` leaves on their own are printed too. With
``PARASITICS=placement`` the clocks are propagated before the wires are
estimated, and the capacitance is scaled per corner as in the flow. We compute
skew ourselves because ``report_clock_skew`` pairs a late launch with an early
capture and adds the derates, so it reads several times the physical spread.
Its figure is printed beside ours for comparison. The script also prints the
insertion and spread of ``rx_clk`` and ``spi_clk``, and how far ``tx_data`` and
``tx_sof`` trail ``tx_clk`` at the east pads, late against late and early
against early.

``scripts/clock_tree_slew.tcl`` collects every pin on the clock paths to the
register and SRAM clock pins (ports, pads, buffers, gates, muxes and the
clock pins themselves) and reads its slew in each of the four modes at each
corner. It checks them against ``set_max_transition -clock_path`` as the SDC
sets it. The constraints set no such limit today, so the script prints the
worst slew of each clock and a ``NONE`` line saying that nothing was checked.
The sign-off holds clock-pin slew at the typical corner to 150 ps.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/utilization.tcl`` adds the standard cells, without fillers, decaps
and taps, to the macros and divides by the core area. It also prints the
square die that would give 53% on that layout, with the core rounded up to
whole rows and sites and the core inset of ``flow/config.mk``.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 µm between TopMetal2 lines where one of them
is wider than 5 µm and they run side by side for more than 50 µm. The DRC deck
checks it only with its recommended rules, so we measure it ourselves, on the
power ring and straps too. ``scripts/tm2_spacing.py`` runs in the KLayout
Python. From a database it lists the TopMetal2 shapes of the special wires,
their vias and the pad cells' pins and obstructions
(``scripts/tm2_spacing_dump.tcl``). From a GDS (``--gds``) it reads layer
134/0 directly and leaves out the inductor areas. The wide parts are found as
in the deck, and the separation to them is measured unshielded with a
projection of more than 50 µm. Pairs lying wholly inside pad cells are left to
the deck. Set ``TM2_ODB`` to check a database before routing, for example the
floorplan.

Antennas on the GDS
~~~~~~~~~~~~~~~~~~~

The flow's antenna check and sign-off's read the LEF antenna models, which
leave out the wire and gates inside the SRAMs and pad cells: behind an SRAM
input that wire takes up to 41% of the ratio limit. The kit's KLayout antenna
deck reads the GDS with the blocks' insides, but takes a net as protected
wherever a diode or driver is on it in the finished layout, also where only a
higher metal joins it to the gate. ``make check-antenna-gds`` runs a copy of
the kit's deck that ``make antenna-deck`` makes in ``build/ownchecks/antenna/``
with three edits by ``sed``: the diode flag is held at 0, each layer's ratio
reads the diode area of the net as joined up to that layer, and a layer's
metal counts only where that area is 0.16 µm² or less. Every marker is then
the cumulative ratio of Ant.b, 200, over a gate that no driver or diode
protected while that layer was laid. ``scripts/antenna_gds.py`` checks that
each edit took, runs KLayout on the signed-off GDS (``ANTENNA_GDS``) with
four threads, and prints the worst ratio at each flagged gate. It fails on
any marker, on a deck that did not reach its last rule, and on a missing
report. ``make test-antenna-gds`` draws two gates under 100 µm² of Metal2
(``tests/cases/antenna_bad_gds.py``), one without a diode and one whose
diode joins at Metal3, and expects both flagged at a ratio of 770.8. It runs
in CI.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

``scripts/reset_xsim.py`` simulates the chip in Icarus Verilog with the
kit's cell, pad and SRAM models, from the RTL files of ``design.json`` and,
when ``GATE_NETLIST`` exists, from the synthesized netlist as well. Nothing is
initialized, so every register starts at X. ``scripts/reset_xsim_tb.v`` runs
``clk`` and ``rx_clk``, keeps the host idle and the SPI deselected, drives
``rst_n`` from X to low at 1 ns and releases it 300 ns later. From 5 ns into
the reset until 5 µs after the release, every edge of ``clk`` samples
``rx_ready``, ``tx_sof``, ``tx_clk``, ``spi_miso`` and the ``tx_data`` bits,
and any X or Z fails. ``--replace FILE`` swaps one RTL file for another of
the same name, which is how the broken copy in ``tests/checks/bad_reset/`` is
run.

Power virus ranking
~~~~~~~~~~~~~~~~~~~

``scripts/virus_rank.py`` ranks candidate stimuli by their weighted switching
activity (WSA) per ns, after "Low-Power-Oriented Test Pattern Generation Using
Multi-Cycle Capture Test Generation", section 3.2, equation (1): every toggle
of a cell's output counts 1 plus the fanout of that output. Yosys flattens the
synthesized netlist, and its JSON gives the fanout of every net. Verilator
runs the top-level testbench on the flat netlist (``scripts/virus_rank_top.v``
wraps it) and writes a VCD of one window per candidate, which the script reads
from a pipe, so no trace is kept. Verilator does not simulate the kit's
flip-flop primitives, so the standard cells are simulated from their Liberty
functions, which Yosys turns into logic, while the pads and SRAMs keep the
kit's models. The simulation has no delays, so glitches are not counted. The
build takes about 25 minutes on three threads and is kept in the build folder
for later runs on the same netlist.

The candidates are listed in ``scripts/virus_rank_candidates.txt``. The
sustained workload, the virus and the data cases with at least three frames
(``loud``, ``silence``, ``guard`` and ``dropout``) are measured over 2 µs from
5 µs after the third frame's ``rx_sof``, when the frames before it are being
computed. Memory BIST is measured over 2 µs from 1 µs after the BIST ports are
enabled in the ``bist`` run. A scan capture window holds the pins in scan mode
from the start, so every register keeps its random start value (as after a
shift of random data), and measures the one capture cycle that follows. Until
the chains are stitched, the capture windows run on the synthesized netlist
with random register values in place of shifted data. ``--stitched`` names a
stitched netlist for them.

Gate-level simulations
----------------------

Two simulations run on the final netlist. The first runs memory BIST as a host
would, over SPI, and the second loads the scan chains, applies a capture and
compares the response with that of the placed netlist. Both run in Verilator
on cell models that Yosys builds from the slow Liberty files, as in the shift
simulation, with the kit's SRAM models read as they lie in the PDK (compiled
with ``FUNCTIONAL``). Pads without function, fillers and the like become empty
shells. Cells have no delay, so neither simulation says anything about timing,
which the sign-off modes ``bist`` and ``capture`` cover. Both have two states,
so an X that the chip would carry shows up as 0 or 1.

==========================  ===========================================  =============================
target                      runs                                         fails when
==========================  ===========================================  =============================
``bist-final``              March C- on ``GATE_NETLIST`` through SPI     a result bit is set, or an
                                                                         SRAM's BIST port misses one
                                                                         of its 2,560 operations
``scan-capture-final``      load, capture and unload on the netlist of   a chain is broken or in
                            ``FINAL_ODB`` and on that of ``PLACED_ODB``  another order, or one
                                                                         captured bit differs
``test-gate-sims``          both, on faulty SRAMs, a changed gate and    a run on a fault passes
                            a broken chain
==========================  ===========================================  =============================

Memory BIST
~~~~~~~~~~~

The BIST of the chip has the generator-and-compare structure described in
"Proposal of an Oscillation Test Circuit Configuration for Lower Cost",
section 2.1. A pattern generator on the chip drives the circuit under test and
the response is compared with the expected value on the chip, so the test
runs at the functional clock and the tester only reads the verdict. Here
``mwf_mbist`` generates the March C- addresses and data bits, each SRAM
wrapper compares its own read register, and the twelve fail bits are read as
BIST_RESULT.

``scripts/bist_sim.py`` builds ``tb/gate/mwf_bist_tb.v`` around the netlist.
The testbench runs ``clk`` at 7.3982 ns, the ``bist`` mode's period, and
``rx_clk`` at twice that period, with the link idle. Its SPI host keeps the
timing of the interface specification: ``spi_sclk`` is high for 40 ns of each
100 ns, ``spi_mosi`` and ``spi_cs_n`` change 42 ns after a rising edge while
``spi_sclk`` is low, and ``spi_cs_n`` stays high for 150 ns between
transactions. It resets the chip with two pulses, as the top-level testbench
does, and polls STATUS until INIT clears. It then reads ID and BIST_RESULT,
writes CTRL.BIST_START and polls STATUS until BIST_DONE is set and BIST_RUN and
INIT are clear. Finally it reads BIST_RESULT, checks that STATUS.BIST_FAIL is
its OR and that BIST_START reads 0. Meanwhile, it counts the writes and reads
at each macro's BIST pins (``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``) on every rising edge of ``clk``. March C- writes in five of its
six elements and reads in five, so every port must see 1,280 writes and 1,280
reads. The script prints a ``PASS`` or ``FAIL`` line for each SRAM with its
counts, the cycles of its first and last operation after the request's edge 25,
and its result bit.

The script finds the twelve macros in the netlist and writes their
hierarchical names into ``bist_srams.vh``, which the testbench includes. The
build is kept in the work folder and is used again while the netlist and the
models are unchanged, so further runs take seconds. ``--random-start SEED``
starts every register and SRAM word from random values.

A fault is put into one SRAM's array (``i_SRAM_1P_behavioral_bm_bist.memory``)
from the testbench, so no kit file is copied or changed. A stuck cell
(``--fault stuck``) is written again at every falling edge of ``clk``, after the
macro's write on the rising edge and before its next read. A coupling fault
(``--fault coupling``) sets the victim cell at a falling edge whenever the
aggressor cell, at another address with the same bit, has risen since the
previous falling edge. With the aggressor below the victim and the victim set
to 0, the fault is seen by the second r1, w0 element, which goes down.
``make test-gate-sims`` runs both faults and expects the faulty SRAM alone to
fail:

=========================  =====================================  ==================================
run                        fault                                  outcome
=========================  =====================================  ==================================
``--fault stuck``          SRAM 6 (bank 6), address 0x9c, bit 40  FAIL sram 6, BIST_RESULT 0x0040,
                           stuck at 0                             STATUS 0x0030, eleven PASS
``--fault coupling``       SRAM 11 (result), address 0x84, bit    FAIL sram 11, BIST_RESULT 0x0800,
                           30 set to 0 when 0x21 bit 30 rises     STATUS 0x0030, eleven PASS
=========================  =====================================  ==================================

On the final netlist of run int2_eco (``6_final.v``) every SRAM passed, from
a start of zeros and from three random starts:

=================  =====  ======  =====  ===========  ======
SRAM               width  writes  reads  cycles       result
=================  =====  ======  =====  ===========  ======
banks 0 to 9       48     1,280   1,280  43 to 2,602  clear
frame (bit 10)     64     1,280   1,280  43 to 2,602  clear
result (bit 11)    32     1,280   1,280  43 to 2,602  clear
=================  =====  ======  =====  ===========  ======

The cycles are counted from the edge 25 of the BIST_START write, so March C-
took 2,560 cycles (18.9 µs). BIST_DONE was read 24.1 µs after the request,
which includes the initialization pass after BIST and the 2.7 µs of each
STATUS read. ``make bist-final`` took 5 minutes on two threads, almost all of
it the build. A run on a kept build takes 2 seconds.

Scan capture
~~~~~~~~~~~~

``scripts/scan_capture.py`` traces the chains of both netlists with the tracer
of the shift simulation and fails unless they hold the same flops in the same
order, with the same clock edges. A pattern generated on the placed netlist
then fits the final one bit for bit. Both netlists are simulated with the
same tester cycles, and the final netlist must return exactly the reference's
response.

Every tester cycle is 40 ns long, with the shift pins of *Scan* (``test_mode``
and ``rst_n`` at 1, ``spi_cs_n`` at 0). A pattern goes as follows:

1. Load: one shift cycle more than the longest chain's latency (647 cycles
   on int2_eco). ``clk`` rises at 0 ns, ``rx_data`` changes at 16 ns and ``clk``
   falls at 20 ns. The unload of the previous pattern is strobed at 24 ns of
   the same cycles.
2. One cycle without a clock, in which ``scan_en`` falls at 16 ns, so that the
   inputs are steady a whole shift period before the launch.
3. The launch and capture pulses, 7.3982 ns apart, as the ``capture`` mode
   times them (``--pulses`` sets their number). The inputs are held and the
   outputs are not strobed.
4. One cycle without a clock, in which ``scan_en`` rises at 16 ns. Its strobe
   shows the last flop of each chain.

A bit applied in load cycle *t* of *L* ends in flop *L* + *n* − 2 − *d* − *t*
of a chain of *n* flops and latency *d* (see *Scan*), counted from the scan
input. After the capture, unload cycle *j* shows flop *n* − 2 − *j*. The first
pattern is a flush without a capture, which must come back unchanged on both
netlists, and the eight patterns after it are random. The SRAM arrays start
at 0 in both simulations, so the reads that the capture sets off return the
same words.

On run int2_eco (final netlist of ``6_final.odb`` against that of
``int2/3_place.odb``):

=======================  ==========================================
figure                   value
=======================  ==========================================
chains, flops            16, 10,330, in the same order in both
patterns                 flush, then 8 of 2 pulses
captured bits compared   82,640, all equal
changed by the capture   34,163 (41%)
strobes compared         6,488, all equal
time                     8 minutes, two builds on two threads
=======================  ==========================================

With a single capture pulse (``--pulses 1``) the response was equal as well,
with 33,007 bits changed by the capture.

``make test-gate-sims`` runs the simulation on two broken copies of the
final netlist. ``tests/checks/bad_capture_gate.tcl`` turns the NAND2 in front
of the D pin of one flop (the first by name with such a gate) into a NOR2. The
chains and the flush are unaffected, and the captured bits must differ. The
copy with one scan enable of chain 7 tied low, from the shift simulation's
``tests/checks/bad_scan_enable.tcl``, must fail the flush of chain 7. On
int2_eco:

=================  ====================================================================
copy               outcome
=================  ====================================================================
NOR2 in bank 0     FAIL chain 14, 2 of 5,160 captured bits differ, both in pattern 8, in
                   the port's ``address[0]`` behind the gate and in the SRAM port
                   register that takes it between the two pulses. The 15 other chains
                   pass
chain 7 broken     FAIL chain 7, flush returned 341 of 646 bits wrong, and the captures
                   of nine other chains differ
=================  ====================================================================
