Integration notes
=================

Cambric-MWF is a wire-bonded IHP SG13G2 die with a single ring of 65 pads: 45
signal pads, 12 core supply pads and 8 pad supply pads. The core runs at 1.2 V
from ``clk`` at 135.168 MHz, and every signal pad is a 3.3 V CMOS pad of the
kit (``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for outputs). The
protocols on the pins are in the interface specification (*Cambric-MWF
interface*).

Every measured figure names the run that produced it. The pin models, the
port slacks, the power and both drop analyses are from run int-12 (*Run
int-12*), built by ``make signoff`` from a clean clone on the 2,933.28 µm die.
Figures that rest on an SRAM abstract or on an SRAM view outside its corner
are marked as estimates.

Die and pads
------------

The die is 2,933.28 µm square, the outline fixed at RTL freeze. The pad order
is set by the pad ring script (``flow/pad_ring.tcl``), and the positions below
are those of the floorplan of run int-3, which every later layout keeps.

Every pad has a 70 × 70 µm bond pad on TopMetal2, whose centre lies 105 µm
inside the die edge (70 µm of seal ring, then the bond pad). The pad cells are
80 µm wide and 180 µm deep, and the four corners hold ``sg13g2_Corner`` cells.
The tables give the bond pad centres along each edge, west and east
from bottom to top, south and north from left to right. Numbered pads follow
one another at the pitch given.

West edge (x = 105 µm), host link in:

==================  ======  ============================  ==================
pad                 dir     function                      centre y (µm)
==================  ======  ============================  ==================
``rx_clk``          in      link clock from the host      387
``rx_ready``        out     chip can take a frame         494
``rx_sof``          in      first word of a frame         601
``rx_data[0..7]``   in      frame words, scan inputs      708 to 1,457,
                                                          pitch 107
IOVDD               supply  pad supply                    1,564
IOVSS               supply  pad ground                    1,671
``rx_data[8..15]``  in      frame words, scan inputs      1,778 to 2,527,
                                                          pitch 107
==================  ======  ============================  ==================

East edge (x = 2,828 µm), link out:

==================  ======  ============================  ==================
pad                 dir     function                      centre y (µm)
==================  ======  ============================  ==================
``tx_clk``          out     link clock, ``clk``/2         393
``tx_sof``          out     first word of a result        506
``tx_data[0..7]``   out     result words, scan outputs    619 to 1,410,
                                                          pitch 113
IOVDD               supply  pad supply                    1,523
IOVSS               supply  pad ground                    1,636
``tx_data[8..15]``  out     result words, scan outputs    1,749 to 2,540,
                                                          pitch 113
==================  ======  ============================  ==================

South edge (y = 105 µm), control, clock and test:

=====  ===============  ======  ==============================  =============
order  pad              dir     function                        centre x (µm)
=====  ===============  ======  ==============================  =============
1      IOVSS            supply  pad ground                      419
2      VDD              supply  core supply                     558
3      VSS              supply  core ground                     697
4      ``spi_sclk``     in      SPI clock                       836
5      ``spi_cs_n``     in      SPI select                      975
6      ``spi_mosi``     in      SPI data in                     1,114
7      ``spi_miso``     out     SPI data out                    1,253
8      VDD              supply  core supply                     1,392
9      VSS              supply  core ground                     1,531
10     ``clk``          in      core clock                      1,670
11     ``rst_n``        in      reset                           1,809
12     ``test_mode``    in      scan mode, 0 in operation       1,948
13     ``scan_en``      in      scan shift enable               2,087
14     VDD              supply  core supply                     2,226
15     VSS              supply  core ground                     2,365
16     IOVDD            supply  pad supply                      2,504
=====  ===============  ======  ==============================  =============

North edge (y = 2,828 µm), supplies only:

=====  =====  ============  =============
order  pad    function      centre x (µm)
=====  =====  ============  =============
1      VDD    core supply   543
2      VSS    core ground   806
3      IOVDD  pad supply    1,069
4      VDD    core supply   1,332
5      VSS    core ground   1,595
6      IOVSS  pad ground    1,858
7      VDD    core supply   2,121
8      VSS    core ground   2,384
=====  =====  ============  =============

The LEF abstract of the hand-off views (see below) holds the same bond pads as
pins, with the supply pads as the ports of the VDD, VSS, IOVDD and IOVSS pins.

Supplies
--------

============  ==================  =====================  ==============================
supply        voltage at slow,    pads                   feeds
              typ and fast
============  ==================  =====================  ==============================
VDD, VSS      1.08, 1.2, 1.32 V   3 pairs on the south   standard cells, SRAMs and the
                                  edge, 3 on the north   pads' core side
IOVDD, IOVSS  3.0, 3.3, 3.6 V     one pair on each edge  pad drivers and receivers
============  ==================  =====================  ==============================

The four supplies run round the whole pad ring, joined from pad to pad by
abutment. The core grid is fed only from the twelve VDD and VSS pads, each of
which reaches the core ring through a stub of its own (see *Floorplan*, Power
grid). The drop figures below assume that all twelve are bonded.

Clocks
------

======================  =====================  ==================  ======================================
pin                     frequency              source              relation
======================  =====================  ==================  ======================================
``clk`` (in)            135.168 MHz (7.3982    the board           core clock; 25 MHz in scan shift
                        ns)
``rx_clk`` (in)         67.584 MHz (14.7964    host, with          asynchronous to ``clk`` and
                        ns)                    ``rx_data``         ``spi_sclk``; may stop between frames
``spi_sclk`` (in)       up to 10 MHz (100 ns)  host                asynchronous; low and stopped
                                                                   between transactions
``tx_clk`` (out)        67.584 MHz             ``clk`` divided by  derived from ``clk``; carries
                                               two                 ``clk`` itself while ``test_mode``
                                                                   is high
======================  =====================  ==================  ======================================

The setup uncertainty of each clock is 3% of its period (0.22 ns on ``clk``,
0.444 ns on the link clocks, 3 ns on ``spi_sclk``) and the hold uncertainty is
0.05 ns. This is what the timing leaves for clock jitter. The host's own output
timing and the trace or flex between the dies belong to the host's share of
the link budgets below. The SRAM inputs are launched on the falling edge of
``clk``, so the chip uses both edges of ``clk`` and is timed with a 50% duty
cycle.

Resets and test pins
--------------------

==============  ============================  ==========  =====================================
reset           asserted by                   minimum     release
==============  ============================  ==========  =====================================
``rst_n``       the pin, low, asynchronously  100 ns,     through a two-flop synchronizer in
                                              with        each of the ``clk``, ``rx_clk`` and
                                              ``clk``     divided-clock domains. The SPI domain
                                              running     is released directly, so ``spi_cs_n``
                                                          must be high and ``spi_sclk`` low
                                                          when ``rst_n`` rises
soft reset      writing CTRL.SOFT_RESET = 1   5 µs        by writing 0. The SPI registers keep
                over SPI                                  their values
==============  ============================  ==========  =====================================

After either reset the initialization pass takes 256 core cycles (about
1.9 µs), and ``rx_ready`` rises once it has ended. The minimum lengths and what
each reset clears are those of the specification (*Cambric-MWF
specification*, Resets).

``test_mode`` and ``scan_en`` must be held low in operation. With
``test_mode`` high, every register runs on ``clk``, every reset comes straight
from ``rst_n``, and sixteen scan chains run from ``rx_data[15:0]`` to
``tx_data[15:0]`` while ``scan_en`` is high.

Port timing
-----------

The specification's port budgets give the host and the tester their share of
each clock period at the pins. The chip keeps the rest, which covers its clock
pad and tree as well as the data path.

==========================  ===========  ==========  ==========  ==========
pins                        clock        input       output      modes
                                         delay       delay
==========================  ===========  ==========  ==========  ==========
``rx_sof``, ``rx_data``     ``rx_clk``   0 to 9.6                func, bist
                                         ns
``rx_ready``                ``rx_clk``               0 to 9.6    func, bist
                                                     ns
``tx_sof``, ``tx_data``     ``tx_clk``               0 to 9.6    func, bist
                                                     ns
``spi_cs_n``, ``spi_mosi``  ``spi_clk``  0 to 45 ns              func, bist
``spi_miso``                ``spi_clk``              0 to 45 ns  func, bist
every pin                   ``clk``      0 to 16 ns  0 to 16 ns  shift
==========================  ===========  ==========  ==========  ==========

Every output is timed into 5 pF, and every input with a 0.5 ns edge (a 3.3 V
CMOS driver over a short trace). The output pad's Liberty limit is 2.1 pF at
the slow corner, below that load, but its delay tables reach 15 pF, and
sign-off holds it to those instead (*Timing constraints*, Pads). ``rst_n`` has
no clocked budget. Its paths are bounded to one core period and their hold is
not checked, since its release is synchronized inside.

What the chip needs and gives at its pins, from the Liberty views of int-12.
These are the models' values, without the 5% derates and without clock
uncertainty. A setup time counts before the clock's rising edge at the pin and a
hold time after it. A negative hold time means that the data may change that
much before the edge.

=======================================  ========  ========  ========
at the pins, int-12 views                slow      typ       fast
=======================================  ========  ========  ========
``rx_sof``, ``rx_data`` setup            4.25 ns   2.68 ns   1.84 ns
``rx_sof``, ``rx_data`` hold             −2.06 ns  −1.22 ns  −0.74 ns
``spi_cs_n``, ``spi_mosi`` setup         4.13 ns   2.63 ns   1.82 ns
``spi_cs_n``, ``spi_mosi`` hold          −1.75 ns  −1.17 ns  −0.85 ns
``rx_clk`` to ``rx_ready``, 5 pF         4.43 ns   2.67 ns   1.85 ns
``spi_sclk`` to ``spi_miso``, 5 pF       5.61 ns   3.39 ns   2.29 ns
output edge (20 to 80%), 5 pF            2.08 ns   1.37 ns   0.98 ns
=======================================  ========  ========  ========

``rx_ready`` can also fall from ``clk``, through the gate that forces it low
when ``rx_clk`` has stopped. That path is asynchronous to ``rx_clk`` and never
cuts a level that the host samples (see *Timing constraints*, Crossings).

The link out is source-synchronous, and the Liberty views cannot express it
(see below), so its margins are given from the full layout only. In the same
way as sign-off (5% derates, the specified uncertainty, the extracted
parasitics of each corner), the final layout of int-12 leaves these slacks at
the pins (``make views``, port_slack files):

=======================================  ===============  ===============  ===============
int-12, setup / hold slack               slow             typ              fast
=======================================  ===============  ===============  ===============
``rx_sof``, ``rx_data``                  0.20 / 1.82 ns   1.88 / 1.05 ns   2.78 / 0.61 ns
``rx_ready``                             0.10 / 3.96 ns   1.95 / 2.18 ns   2.81 / 1.39 ns
``tx_sof``, ``tx_data`` against          1.96 / 1.20 ns   2.99 / 0.61 ns   3.56 / 0.31 ns
``tx_clk``
``spi_cs_n``, ``spi_mosi``               47.58 / 1.52 ns  49.18 / 1.01 ns  50.06 / 0.72 ns
``spi_miso``                             46.11 / 4.73 ns  48.44 / 2.66 ns  49.59 / 1.72 ns
=======================================  ===============  ===============  ===============

``rx_ready`` has the least margin. The 16 mA pad into 5 pF takes most of the
4.75 ns that the link leaves to the chip, and the output stage that placement
builds (a NAND and a pad-driving inverter next to the pad, in place of the
synthesized NOR and its buffer) leaves 0.10 ns at the slow corner (0.101 ns), the figure
that sign-off also reads. Sign-off times the slow and fast corners only. The
typical column is our own.

Power and IR drop
-----------------

Power is at the slow corner (1.08 V, 125 °C) on the final layout of int-12
with its extracted parasitics, from a zero-delay simulation of the final
netlist, as described in *Power virus: scan capture power and drop*.

===========================  ==============  ========  ========  ==========
window                       standard cells  SRAMs     pads      run
                             (clock tree)
===========================  ==============  ========  ========  ==========
workload (``test=workload``  96.8 mW         0.26 mW   14.9 mW   int-12
bench, 2 µs)                 (54.8 mW)
power virus (scan capture    143.7 mW        16.9 mW   35.4 mW   int-12
cycle ``capture_4``)         (54.8 mW)
===========================  ==============  ========  ========  ==========

All of these are estimates. The simulation has no delays, so glitches are not
counted, and the SRAMs' share comes from the kit's single-value SRAM power
tables. The virus draws 1.48 times the workload's standard-cell power. Sign-off's
own power check runs the bench's ``test=virus``, which draws about what the
workload does: 120.1 mW in all on int-12.

Static drop at 1.25 times the virus's power (179.6 mW of standard cells, with
the SRAMs and pads scaled alike), fed from the twelve core supply pads:

=========  ==================  ===========  ====================================  ================
rail       worst drop          limit        where                                 run
=========  ==================  ===========  ====================================  ================
VDD        7.17 mV (0.66%)     21.6 mV      the middle of the core, farthest      int-12
           (estimate)          (2%)         from the north and south supply pads
VSS        6.42 mV (0.59%)     21.6 mV                                            int-12
           (estimate)
VDD        0.35% (3.82 mV)     1.6%         at sign-off's ``test=virus`` power    int-12
           (estimate)                       (120.1 mW in all)
VSS        0.29% (3.14 mV)     1.6%                                               int-12
           (estimate)
=========  ==================  ===========  ====================================  ================

The drop figures are estimates because each SRAM enters the analysis as its
abstract, with its current drawn at its supply pins, and the drop inside the
SRAMs is not modelled. Both rails meet the limit with the base grid alone, so
no local strap, via array or clock buffer move was needed (the maps are
``runs/ir_capture_vdd.png`` and ``runs/ir_capture_vss.png``).

The kit's fast SRAM view is characterized at −55 °C rather than the −40 °C of
the fast corner, so fast-corner figures on paths through an SRAM are
estimates. No port path passes through an SRAM, so the port figures above are
not affected.

Hand-off views
--------------

``make views`` builds the views from the final database and GDS of the ECO
variant into ``build/views``, and ``make check-views`` reads each one back. The
views are not kept in the repository.

===============================  ===================================================  ===========
file                             contents                                             int-12 size
===============================  ===================================================  ===========
``mwf_chip.gds``                 final GDS with seal ring and fill                    284 MB
``mwf_chip.lef``                 abstract: the die, 49 pins (45 signal pads and the   8.9 kB
                                 four supplies) on the bond pads, and every layer
                                 blocked over all but the outer 70 µm of the die
``mwf_chip.v``                   netlist with the pads, SRAMs and antenna diodes,     28.9 MB
                                 without fill, pad fillers, corners and bond pads
``mwf_chip_max.spef``,           parasitics of the max, typical and min RC corners    125 MB
``mwf_chip_typ.spef``,                                                                each
``mwf_chip_min.spef``
``mwf_chip_slow.lib``,           Liberty model of the chip at its pins, one corner    20 kB each
``mwf_chip_typ.lib``,            each (slow with max RC, typical, fast with min RC)
``mwf_chip_fast.lib``
``mwf_chip_func.sdc``,           the constraints of each mode, written out flat       0.9 MB,
``mwf_chip_bist.sdc``,           against the final netlist                            0.9 MB,
``mwf_chip_shift.sdc``,                                                               12 kB,
``mwf_chip_capture.sdc``                                                              0.9 MB
===============================  ===================================================  ===========

The parasitics are extracted with the kit's OpenRCX rules and cut
resistances (22 Ω for a contact, 20 Ω for Via1 to Via4, 4 Ω for TopVia1 and
2.2 Ω for TopVia2), as sign-off extracts them. The rules hold the nominal
process only. The max and min corners scale every capacitance by 1.12 and 0.88,
as sign-off's own parasitics do. The netlist keeps the antenna diodes, which the
flow's own netlist leaves out, because the SPEF lists them as loads.

The SDC files hold ideal clocks: a timing run sets them propagated after
reading them, as sign-off does. The reasons for each constraint are in the
constraint sources (``constraints/``) and in *Timing constraints*. The
functional files include the scan-path exceptions that sign-off reads.

Each Liberty model is written in an OpenROAD session of its own, since with
several corners loaded the fast model takes the slow corner's delays. The
models have these limits:

- They carry no derates and no clock uncertainty. A board timing run adds its
  own.
- ``tx_sof`` and ``tx_data`` have no arcs, and neither has ``tx_clk``. The
  model can only relate an output to a clock that is defined on a port, and
  the link-out registers run on the divided clock, which is defined inside the
  chip. Their margins are in the table above, and the SDC holds the forwarded
  clock.
- Each output has the clock-to-output delay of its latest path, so a hold
  check on the model reads up to 0.04 ns better than the layout (0.032 ns at
  ``spi_miso`` at the slow corner, int-12).
- The paths into the scan data pins are left out, since ``scan_en`` is low in
  operation, and so are the test modes.
- The four supplies appear as plain input pins.

``make check-views`` holds each model to the layout. It reads the LEF and the
model into OpenROAD, places the model on a board of its own, constrains its
pins with the chip's clocks, uncertainty and port budgets, and compares the
slack at each group of pins with that of the full layout without derates. On
int-12 every group agreed within 0.001 ns, except the output hold figures named
above. It then reads the netlist with each mode's SDC and each SPEF into
OpenSTA, which must annotate every wired net and warn about no name. On
int-12 the ``func`` runs read a worst setup slack of +0.101 ns at the slow
corner (``rx_ready``), the figure that sign-off read, and a worst hold slack
of +0.059 ns at the fast corner. The fast corner is read in ``func`` only, so
these runs do not read the test-mode hold figures, which sign-off reports
(+0.008 ns in shift and capture on int-12). Last, it reads the GDS in KLayout and finds one top cell of the
LEF's size, the seal ring, and fill on every filled layer.
