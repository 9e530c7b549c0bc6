Timing constraints
==================

The chip is timed in four modes. In ``func`` and ``bist`` the core runs on
``core_clk`` from the ``clk`` pad, the host link in on ``rx_clk``, the SPI
registers on ``spi_clk`` and the link out on ``core_div2_clk``, which leaves the
chip as ``tx_clk``. In the scan modes ``shift`` and ``capture`` every register
runs on ``clk``. Each mode has its own SDC, built from shared files that hold
one clock or one interface each. For place and route there is a variant of
the functional SDC that leaves ``scan_en`` free.

Clocks
------

=================  ==================================  ============  ==============  ===========
clock              defined on                          func, bist    shift, capture  setup
                                                                                     uncertainty
=================  ==================================  ============  ==============  ===========
``core_clk``       port ``clk``                        7.3982 ns     40 ns, 7.3982   0.22 ns
                                                                     ns              (1.2 ns in
                                                                                     shift)
``rx_clk``         port ``rx_clk``                     14.7964 ns    none            0.444 ns
``spi_clk``        port ``spi_sclk``                   100 ns        none            3.0 ns
``core_div2_clk``  output of ``u_div2_buffer``, the    14.7964 ns    none            0.444 ns
                   buffer after the divider register
``tx_clk``         output port ``tx_clk``              14.7964 ns    none            0.444 ns
=================  ==================================  ============  ==============  ===========

Setup uncertainty is 3% of each period and hold uncertainty is 0.05 ns on every
clock. Cell and net delays are derated by 5%, early and late. The SRAM macros
and the pads have slow, typical and fast Liberty views like the standard cells,
so they take the same 5% and need no extra derate.

``core_div2_clk`` divides ``core_clk`` by two. We create it on the buffer after
the divider register rather than on the register's output, because the clock
tree builder crashes on a generated clock at a register output. Its latency is
traced through the divider register from the ``clk`` pad, so paths between
``core_clk`` and ``core_div2_clk`` are ordinary synchronous paths. ``tx_clk`` is
``core_div2_clk`` forwarded through its own buffer and pad, and is created as a
generated clock on the output port. ``tx_data`` and ``tx_sof`` are then timed
against the clock edge that the host actually receives with them.

``rx_clk`` and ``spi_clk`` come from the host and are asynchronous to
``core_clk`` and to each other. We use no clock groups between them, since a
group would drop the bound on every crossing. Instead every path between these
clocks is bounded by ``set_max_delay`` (see Crossings).

Modes
-----

=========  =============  ===========  =========================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  =========================================
func       0              0            all five
bist       0              0            all five
shift      1              1            ``core_clk`` at 40 ns
capture    1              0            ``core_clk`` at 7.3982 ns
=========  =============  ===========  =========================================

Both test pins are held by case analysis on their ports. With ``test_mode`` at
1 the three clock muxes give every register ``clk``, the divider is bypassed
and every reset comes straight from ``rst_n``, so ``core_clk`` is the only
clock. ``bist`` runs March C- through the SRAMs' BIST ports on the functional
clocks and takes the functional constraints unchanged.

In ``func`` and ``bist`` the clock inputs of the three clock muxes are also
disabled. Case analysis already blocks ``clk`` there, but the timer's clock
network ignores constants and would otherwise report the ``rx_clk``,
``spi_clk`` and ``core_div2_clk`` registers with ``core_clk`` as a second
clock.

The flow variant of the functional constraints leaves ``scan_en`` free, so
that the flow repairs hold on the shift paths that scan insertion adds.
Sign-off holds ``scan_en`` in every mode. In the flow's version the enable
is driven against ``clk`` with its paths bounded to one shift period (40 ns)
and their hold cut, like ``rst_n``. A shift path from one functional clock
domain into another (through a scan data pin ``SCD``) is cut there, because
in shift every register runs on ``clk`` and the shift mode of sign-off times
those paths. Hold inside each domain is repaired on the shift paths too.
The chains themselves are described in *Scan*.

Port budgets
------------

Every port delay counts from its clock at the clock's own pin, which is how the
host and the tester see it. The chip's share of each window therefore holds the
clock pad, the clock muxes and the clock tree as well as the data path.

============================  ============  ==============  ==========  ==========
ports                         clock         delay outside   chip share  mode
============================  ============  ==============  ==========  ==========
``rx_sof``, ``rx_data``       ``rx_clk``    0 to 9.6 ns     5.2 ns      func, bist
``rx_ready``                  ``rx_clk``    0 to 9.6 ns     5.2 ns      func, bist
``tx_sof``, ``tx_data``       ``tx_clk``    0 to 9.6 ns     5.2 ns      func, bist
``spi_cs_n``, ``spi_mosi``    ``spi_clk``   0 to 45 ns      45 ns       func, bist
``spi_miso``                  ``spi_clk``   0 to 45 ns      45 ns       func, bist
``rst_n``                     none          bounded         7.3982 ns   func, bist
every other pin               ``core_clk``  0 to 16 ns      24 ns       shift
============================  ============  ==============  ==========  ==========

Every output drives 5 pF (``set_load 5.0``, since the kit's Liberty counts in
pF). Every input gets a 0.5 ns edge, which is what a 3.3 V CMOS driver gives
over a short board trace, and lies well inside the input pad's characterized
range of 0.12 to 3.5 ns. The edge matters because the input pad's falling
delay grows with it, from about 0.7 ns at 0.12 ns to 2.4 ns at 3.5 ns.

Host link in
~~~~~~~~~~~~

The host launches ``rx_data`` and ``rx_sof`` on a rising edge of ``rx_clk`` and
has them valid 9.6 ns later, so the chip has 14.7964 − 9.6 = 5.2 ns. After
0.444 ns of uncertainty, 4.76 ns must cover the data pad (0.13 ns rising and
about 0.8 ns falling at the slow corner) and the setup of the input registers,
less the delay of the ``rx_clk`` pad, its clock mux and its tree. Hold is the
harder side, because the data may change right at the clock edge and the
clock path is longer than the data pad. The flow pads the data path to meet
it.

``rx_ready`` leaves a register on ``rx_clk`` through the force gate and a 16 mA
pad, and the host needs it 9.6 ns after the launching edge. The same 4.76 ns
must hold the ``rx_clk`` pad (about 0.13 ns), the clock mux and tree, the
register (about 0.3 ns), the gate and the output pad into 5 pF, which alone
takes about 3.4 ns at the slow corner with a sharp input edge. That leaves well
under 1 ns for the clock mux and tree, so the register and the gate must sit at
the pad on the shortest branch of the ``rx_clk`` tree, and the gate must drive
the pad with a fast edge. This is the tightest port on the chip.

Link out
~~~~~~~~

``tx_data`` and ``tx_sof`` leave registers on ``core_div2_clk`` through the
scan muxes and 16 mA pads. ``tx_clk`` leaves through a buffer and its own pad
from the same clock. The host samples on the next rising edge of ``tx_clk`` and
needs the data 9.6 ns after an edge at the pins, so the data may trail the
clock at the pins by 5.2 ns less 0.444 ns. With the register, the scan mux and
the pad on one side and the buffer and the pad on the other, the data trails by
a few tenths of a nanosecond, so setup is easy. Hold asks that the data change
no earlier than ``tx_clk`` at the pins. A pad falls about 0.15 ns faster than
it rises into 5 pF, and the early and late derates on the two pads take
another 0.35 ns, which is more than the register and the mux give. The flow
therefore adds a few tenths of a nanosecond of delay on the data. Both sides
share the tree down to the divider, so only the branches after it count.

SPI
~~~

The host changes ``spi_mosi`` and ``spi_cs_n`` up to 45 ns after a rising edge
and needs ``spi_miso`` 45 ns before the edge that samples it, so the input and
output delays are 45 ns. The chip keeps 55 ns less 3 ns of uncertainty on each side,
which covers the pads, the clock path and the register with a wide margin. A
read has one turnaround bit. The address is complete at edge 8 and the first
data bit leaves a register at edge 9, so the register read gets a whole bit.
``spi_cs_n`` also clears the transaction state asynchronously. Its release is
timed against ``spi_clk`` like a data input (recovery and removal), which holds
because ``spi_sclk`` is low and stopped whenever ``spi_cs_n`` changes.

Reset
~~~~~

``rst_n`` is asynchronous. It clears the reset synchronizers of the core,
receive and transmit domains and the whole SPI domain directly, and its release
is synchronized in every running domain. It has no input delay. Its paths are
bounded to one core period from the pin, and their hold checks are cut.

Scan
~~~~

In ``shift`` the tester drives and strobes every pin against ``clk`` and takes
16 ns of each 40 ns cycle, which leaves the chip 24 ns. ``tx_clk`` is not
strobed. With the divider bypassed it carries ``clk`` itself, whose falling
edge at 20 ns reaches the pin about 2.5 ns later at the fast corner and 6.1 ns
later at the slow corner, so at the strobe (24 ns) the pin is low in one
corner and high in the other. The tester masks it, and only its hold check is
kept. In ``capture`` the
tester holds its inputs steady and masks the outputs around the launch and
capture pulses. It changes inputs only in shift cycles, at most 16 ns after a
``clk`` edge and a full 40 ns shift period before the launch pulse, so input
paths are bounded to 40 ns (the tester's 16 ns counted in), not to the capture
period. Outputs are not timed for setup in ``capture``. Their hold checks stay,
like those of the inputs.

In both test modes ``rst_n`` reaches every register straight through the
reset bypass, and the tester drives it like any other pin, 0 to 16 ns after a
rising edge of ``clk``. Its recovery and removal checks are therefore timed
against ``clk`` and nothing is cut. The falling-edge registers at the SRAM
ports have only the 4 ns from the tester's 16 ns to the falling edge at 20 ns,
like the first bit of a chain that starts on a falling flop, and removal asks
that the reset tree be slower than the clock tree when ``rst_n`` changes right
at the edge. Neither holds on the final layout yet. On run sdc2_4, recovery
misses by 0.08 ns in ``shift`` at the slow corner (a bank port register) and
removal by 0.88 ns in both test modes (the link output reset synchronizer).

Inside the core
---------------

Two internal paths set the clock, and the constraints treat both as ordinary
single-cycle paths.

SRAM read. The macro's clock-to-output is about 5.3 ns at the slow corner, and
5.57 ns after the 5% derate. Its read register sits beside the macro with no
logic between, so of the 7.3982 ns period, less 0.22 ns of uncertainty and
about 0.1 ns of setup, about 1.5 ns is left for the wire and for any skew
between the macro's clock pin and the register's. The SRAM clock pins may
therefore be clocked early, within the skew target.

SRAM inputs. The macros need up to 1.08 ns of hold on ``A_DIN`` and 0.89 ns on
``A_ADDR`` at the slow corner, and have a setup of about −0.9 ns. Every macro
input is launched from a register on the falling edge of ``core_clk``, so hold
is met by half a period (3.7 ns) without delay cells, and the other half period
is left for the wire. No exception is needed.

Accumulate loop. The lane's accumulate stage is the 44-bit add and the select
between start and continue, in one cycle. After 0.22 ns of uncertainty and the
5% late derate, about 6.84 ns of nominal delay fits in the period, and after
the register's clock-to-output and setup (about 0.4 ns together) about 6.4 ns
is left for the adder and the select.

Crossings
---------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` and its
hold check is cut with ``set_false_path -hold``. The bound is one ``core_clk``
period, the shortest period on either side of every crossing, which keeps the
bits of a Gray pointer within one cycle of each other at any destination.
``core_div2_clk`` and ``tx_clk`` are generated from ``core_clk`` and are timed
normally against it. No multicycle path is used.

==============================  ==========  ====================================================
crossing                        bound       reason
==============================  ==========  ====================================================
receive status, into core_clk   7.3982 ns   write pointer (Gray code), closed level and overrun
                                            toggle enter two-flop synchronizers
FIFO words, into core_clk       7.3982 ns   a word is read only after the synchronized write
                                            pointer shows it, two core cycles after it was
                                            written
link control, into rx_clk       7.3982 ns   grant toggle, stop level and read pointer (Gray
                                            code) enter two-flop synchronizers
``force_low`` to ``rx_ready``   14.7964 ns  the force sets only after ``rx_clk`` has been silent
                                            for 256 core cycles and clears only once the
                                            receive side has closed with ``rx_ready`` low. The
                                            host's 9.6 ns shortens the bound to the 5.2 ns of
                                            the register path
write toggle, into core_clk     7.3982 ns   the toggle enters a two-flop synchronizer
held SPI values, to core_clk    7.3982 ns   written values stay for 25 ``spi_sclk`` edges and
                                            are taken only after the synchronized toggle has
                                            changed
soft reset, into core_clk       7.3982 ns   the level enters a two-flop synchronizer, and its
                                            fall releases the core reset synchronizer
soft reset, to rx_clk           7.3982 ns   the level's fall releases the receive reset
                                            synchronizer
synchronized soft reset, to     7.3982 ns   the level asserts the receive reset synchronizer
rx_clk
status, into spi_clk            7.3982 ns   status levels enter two-flop synchronizers
BIST result, to spi_clk         7.3982 ns   held while BIST_DONE is set, and read only once the
                                            synchronized done bit shows it
``rst_n``                       7.3982 ns   asynchronous reset, see Reset
==============================  ==========  ====================================================

The sign-off configuration lists the same crossings by scheme (synchronizer,
qualified, reset and static). The test modes have entries of their own for
``rst_n`` and for the tester's held inputs, because the reset bypass and the
held pins do not have the functional structure.

Scan paths
----------

Every flip-flop is the kit's scan flop, whose scan data pin ``SCD`` has setup
and hold checks that do not depend on the scan enable ``SCE``. Case analysis
on ``scan_en`` therefore leaves every path into ``SCD`` timed. A chain runs
from flop to flop through every domain, over the lockup latches, and starts
at an ``rx_data`` pad, so without exceptions ``func`` and ``bist`` would time
these shift paths as functional paths between any two clocks.

In ``func``, ``bist`` and ``capture`` the enable is held at 0, and nothing
but ``scan_en`` drives an ``SCE`` pin, except the clock divider's, which is tied
low (see the scan description). ``scripts/check_scan_enable.tcl`` walks back
from every ``SCE`` pin of a layout and fails on any driver other than a buffer,
a delay cell or the ``scan_en`` pad, and on a tie cell anywhere but at the
divider. On the final layout of
run int-1 all 10,321 pins hang on the pad through 1,839 buffers. ``SCE`` is
thus 0 at every scan flop and ``SCD`` never reaches ``Q``, so the paths into
``SCD`` are treated as below. Every ``SCD`` pin has exactly one chain element
in front of it, so the pins are sorted by the clock that captures them and by
the element that drives them, walked back through buffers and delay cells to
a flop, a lockup latch or an ``rx_data`` pad. The exceptions then name pins
only. With ``-from`` clocks and pin lists this long, the timer's path reports
slow to a crawl.

=============================================  ===========  ======
paths into ``SCD``                             setup        hold
=============================================  ===========  ======
within ``rx_clk``, within ``spi_clk``, within  cut          cut
and between ``core_clk`` and
``core_div2_clk``, every path in ``capture``
``rx_clk`` into the core clocks                29.5928 ns   cut
core clocks into ``rx_clk`` and ``spi_clk``    7.3982 ns    cut
``spi_clk`` into the core clocks               7.3982 ns    cut
=============================================  ===========  ======

Paths between the asynchronous clocks keep a bound, set like the crossings'
by ``set_max_delay -ignore_clock_latency``, so that none of them is left
unbounded. Since ``SCD`` is not sampled in these modes, the value of the
bound is free. It is one core period, except from the receive side, where it
is two ``rx_clk`` periods. The chains' scan inputs start 9.6 ns into it, and
in ``shift`` they need delay cells for hold (about 1.4 ns at the fast corner,
3 ns at the slow one), which one ``rx_clk`` period would not leave room for.
In int-6, under a bound of one period, four chain inputs kept a hold miss of
0.24 ns at the fast corner because no delay cell fitted. In ``shift`` every path into
``SCD`` is timed at the shift period. There the chain inputs miss hold by up
to 1.82 ns before the ECO (``rx_data[9]`` into a lane store register, slow
corner, run sdc2_4), because the flow's variant cuts them and nothing repairs
them until the ECO's test-mode delay step.

The flow reads the functional constraints too, through its variant with
``scan_en`` free, and repairs hold on the shift paths of each domain. The
cuts above must not reach it, so the functional constraints read them only
when sign-off names the mode that it times (``SIGNOFF_MODE``). In the flow the
shift paths between domains are cut by the variant itself.

Pads
----

The 16 mA output pad's Liberty limits its pad pin to 2.1 pF at the slow corner,
below the 5 pF board load, while its delay tables reach 15 pF. The pad pins of
every output are therefore listed as macro pins in the sign-off configuration,
with that reason, and are held to the tables' range instead.
