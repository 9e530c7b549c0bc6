Top-level testbench
===================

The testbench ``mwf_chip_tb`` drives the chip only at its pads, as a host and
an SPI master would, and checks everything that comes out. It was written from
the interface specification and the verification plan, without the RTL. A run
is chosen with ``+test=NAME``. Nine runs play the case files from the reference
model, and two runs build their own stimulus for the reset and the stopped
link.

Clocks and host
---------------

``clk`` runs at the period given by ``+period_ns`` (7.3982 ns by default).
``rx_clk`` starts 2.3 ns after ``clk`` with a period of 14.798 ns, which is
2 ps longer than two ``clk`` periods, so the phase between the two clocks
drifts through every value in about 55 µs. The bench can stop ``rx_clk`` (low)
and restart it at any phase. ``spi_sclk`` runs at 100 ns only during a
transaction.

At power-up every run drives ``rst_n`` high at time 0, low at 1 ns, high
again after 100 ns and low once more after another 100 ns, and raises
``spi_cs_n`` once at 0.5 ns. A simulated asynchronous reset acts only on its
edge and a register may start at any value, so the first pulse clears the SPI
domain (whose clock does not run during reset) and with it the soft reset
level, and the second gives every reset synchronizer an edge from a known
state. With this, every run passes from random and all-ones start states.

The host launches ``rx_data`` and ``rx_sof`` 3 ns after each rising edge of
``rx_clk`` and drives 0 on every edge that carries no word. It samples
``rx_ready`` 0.5 ns before each rising edge, and a frame's ``rx_sof`` goes out
so that the edge after a high sample takes it. The words of a frame follow on
consecutive edges.

The SPI master changes ``spi_mosi`` on falling edges, 50 ns before the rising
edge, and samples ``spi_miso`` 1 ns before each rising edge, so read data bit
15 is taken at edge 10 and bit 0 at edge 25. ``spi_cs_n`` rises 50 ns after
edge 25 and stays high for 100 ns. Every ``spi_miso`` sample outside read data
must be 0.

Result monitor
--------------

The monitor samples ``tx_sof`` and ``tx_data`` on every rising edge of
``tx_clk``. A word with ``tx_sof`` high opens a result frame of 256 words, and
every word of it is compared with the next expected word, ``tx_sof`` included.
Outside a result frame both must be 0. The first mismatch ends the run with a
``BENCH FAIL`` line that gives the word index, the expected and the actual
value.

Checks in every run
-------------------

These hold at all times, so every run makes them:

- While ``rst_n`` is low, ``rx_ready``, ``tx_sof``, ``tx_data`` and
  ``spi_miso`` are 0.
- ``tx_clk`` has twice the ``clk`` period whenever ``rst_n`` is high.
- ``rx_ready`` is never sampled high within 256 core cycles after ``rst_n``
  is released, during a soft reset and for 256 core cycles after it, or from
  272 to 2,816 core cycles after a BIST request (BIST needs 2,560 cycles and
  initialization 256).
- ``rx_ready`` is still high at the edge that takes ``rx_sof`` (unless BIST or
  a soft reset was requested) and low at the edge after it.
- At the end of a case run every expected word has arrived and a STATUS read
  shows BUSY clear, so no result frame is left pending.
- A watchdog ends a run with ``BENCH FAIL`` after 400 µs without a link word,
  an SPI edge or a result word, and at a limit on simulated time (twice the
  nominal length of the stimulus plus 1 ms for case runs, where each frame
  counts 128 bins of 96 core cycles).

Case runs
---------

A case run reads ``tests/cases/NAME_stim.hex`` and
``tests/cases/NAME_expect.hex`` and plays the commands of the verification
plan in order, after a 200 ns ``rst_n``. Two of them need a reading of the
plan:

- A drain waits for the result frames of every frame sent so far, less the
  frames lost to a soft reset. When a soft reset is written, the frames whose
  result burst has not started by its edge 25 are taken as lost, as are frames
  sent while it is asserted.
- Command 6 waits for the next ``tx_sof`` that appears after the command is
  reached, so a result frame that has already started does not count.

The ``workload`` run also prints three figures:

===========================  ====================================================
figure                       definition
===========================  ====================================================
``FIGURE bin_cycles``        time between the last two ``tx_sof`` of the run,
                             divided by 128, in ``clk`` periods
``FIGURE lanes``             bits 3:0 of the ID register, read at the end
``FIGURE latency_us``        worst frame of the run, from the ``rx_clk`` edge that
                             takes its last word to the ``tx_clk`` edge that
                             samples its last result word
===========================  ====================================================

Own runs
--------

The reset and stopped-link runs cannot use the model, so their check frames
have all 128 voice-activity flags clear (noise) and random samples, a sixteenth
of them 0 and a sixteenth at full scale. While Ry is 0 the trace term is −4,
w is 0 and y is η·x₀, so at the reset value of η (0x2000) each output part is
floor((s + 4) / 8) of the same part s of microphone 0. Ry is 0 after every
reset, soft reset and BIST, so the first check frame after one of them has a
known result whatever came before. Frames with random speech flags are sent
before each reset to make Ry nonzero, and their results are checked only for
framing. A random value of η before a reset likewise shows whether ``rst_n``
restores it. The random choices come from ``$urandom`` with a fixed seed.

Runs
----

===========  ======================================================  ==============================
run          what it covers                                          pass criterion
===========  ======================================================  ==============================
workload     the model's workload stream, throughput and latency     every expected word, figures
                                                                     printed
virus        the model's virus stream (the power workload)           every expected word
dropout      the model's dropout stream                              every expected word
guard        the model's guard stream                                every expected word
silence      the model's silence stream                              every expected word
loud         the model's loud stream                                 every expected word
bist         the model's BIST stream                                 every expected word and SPI
                                                                     read
soft         the model's soft reset stream                           every expected word and SPI
                                                                     read
spi          the model's SPI stream                                  every expected word and SPI
                                                                     read
reset        ``rst_n`` at 100 ns from power-up with an SPI read of   every check frame correct,
             STATUS (INIT) and a frame as soon as ``rx_ready``       every register read as
             rises, STATUS.BUSY during a frame, register defaults    expected, ``rx_ready`` low and
             and read-back, a cut SPI write, writes to read-only     no result frame during reset
             and unmapped addresses, ``rst_n`` while idle, a frame   and initialization
             sent during initialization (dropped, OVERRUN set and
             cleared), ``rst_n`` during a frame and during a
             result burst, a 5 µs soft reset (registers kept),
             ``rst_n`` inside a soft reset, four resets from random
             traffic, and ``rst_n`` released at eight phases of
             one ``rx_clk`` period, each followed by a check frame
rxstop       ``rx_clk`` stopped with ``rx_ready`` high while a       ``rx_ready`` low within 272
             speech frame is still in process, then a BIST request,  core cycles of the request and
             with ``rx_clk`` restarted after BIST, during BIST and   held low at the pad while
             before the force acts. Then BIST requests with          ``rx_clk`` is stopped, every
             ``rx_clk`` running and frames taken at the edge where   result out, STATUS and
             ``rx_ready`` falls and one and two edges later          BIST_RESULT as expected, every
                                                                     frame taken in the window
                                                                     computed and check frames
                                                                     correct
===========  ======================================================  ==============================

Running
-------

``tb/run.sh`` builds the bench with Verilator (``--binary --timing
-DFUNCTIONAL``), the RTL files named in the design description and the PDK's
cell, pad and SRAM models into ``build/tb``, plays every run of the design description or those named on the
command line, and prints each run's result and wall time. A run passes when the
last line it prints, apart from the simulator's own report, is ``BENCH PASS``
and no line holds ``BENCH FAIL`` or ``%Error``.
