Top-level testbench
===================

The testbench ``mwf_chip_tb`` drives the chip only at its pads, as a host and
an SPI master would, and checks everything that comes out. It was written from
the interface specification and the verification plan, without the RTL. A run
is chosen with ``+test=NAME``. Nine runs play the case files from the reference
model (the silence run plays a second one after its own), and two runs build
their own stimulus for the reset and the stopped link.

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
- ``tx_clk`` has twice the ``clk`` period whenever ``rst_n`` is high and
  ``test_mode`` is low.
- ``rx_ready`` is never sampled high within 256 core cycles after ``rst_n``
  is released, during a soft reset and for 256 core cycles after it, or from
  272 to 2,816 core cycles after a BIST request (BIST needs 2,560 cycles and
  initialization 256). A BIST request written with the release of a soft
  reset waits for the pass that the release starts, so there the low stretch
  runs from the soft reset to 3,072 cycles after the release.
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

Two streams carry frames aimed at behaviour that ordinary data rarely
shows, and the generator asserts that each one does its job. The spi stream
starts with a speech frame on P0 and Ry = 0 whose first 32 bins give the Wiener
denominator a mantissa d for which 2³⁷/d lies within 1/128 below an integer,
and for which a quotient one unit too large would change the output sample. In
the dropout stream, once every bin has P22 and P33 at the ceiling, a speech
frame follows with microphones 2 and 3 at one or two LSB. Their terms in the
trace are then as large as those of the local pair, and without the ceiling
all 256 words of that frame would differ.

After its own frames the dropout stream drains, writes a soft reset and sets
μ = 1/64 and η = 0. Noise on microphone 0 alone then takes P11, P22 and P33 to
the ceiling in every bin (39 frames) and leaves P00 near 43. A speech frame on
microphone 0 alone sets Ry00 so that the trace term of the next frame lies
between 0.1 and 0.5. In that noise frame microphone 0 carries samples of
magnitude 8000 and microphones 1 to 3 of 30000. D is then about 2³², so the
single term of H0 = RI·G0 lies 25 or 26 binary places below X0·X0. The updated
P01, P02 and P03 carry H0 to its last bit into V, and the cancellation in vᴴx
brings it out in the output. The generator asserts that a scan which took
X0·X0 as a term of every sum of an odd number of terms would change more than
128 of the frame's 256 words. It changes 252.

The silence run plays the ``gain`` stream once its own stream has ended. It
starts with a soft reset and sets λ = 0.75, μ = 1/64 and η = 0, so every bin
starts from P0 and Ry = 0 whatever the silence stream left. Its six frames aim
at three corners of the arithmetic, each in its own bins, and the generator
asserts that every one is reached:

- Outputs far above full scale (bins 4i and 4i + 1). Four noise frames along
  (1, 1, 1, 1) are followed by a speech frame orthogonal to that direction with
  nothing on microphone 0, and then by a speech frame along it. For the last
  frame vᴴx = x₀·(βxᴴPx − 1), and the size of x is chosen so that t lies just
  above 0, so y is about −x₀/(μ + t). All 64 outputs lie between 8 and 64
  times full scale (exponents 132 to 134), where the mixer shifts left before
  it saturates. The real parts saturate 32 times in each direction and the
  imaginary parts stay in range.
- A negative noise power (bins 4i + 2). Full-scale noise along (1, 1, 1, 1)
  drives one eigenvalue of P below the rounding step of its entries. Each of
  five noise frames is picked from 30 candidates for the smallest eigenvalue,
  after which the stored P is indefinite. A noise frame along that eigenvector
  then makes the sum of Q negative in 30 of the 32 bins, and its clamp sets Q
  to 0. G is nearly zero there as well, so the clamp changes P by far less than
  an output word can show, and the stream gives the same words without it.
- A divisor that is a power of two (bins 4i + 3). A speech frame makes Ry
  nonzero, and then a noise frame on P0 with Q just below 2¹⁶ − 3 makes
  D = Q + λ/β round to 2¹⁶, so the reciprocal takes its q = 2¹⁹ case. The update
  cancels P along x to a few units, and a quotient one unit too large would
  change 22 of the stream's output words.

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

The ``rxstop`` run prints three figures, each in ``clk`` periods from edge 25
of a BIST request to the rise of ``rx_ready`` at the pad. With the default
period and the RTL of bb70ab9 they read 2,990, 3,088 and 3,124, inside the
interface's bound of 3,250 cycles for a request that a pass holds. The bench
prints them and does not hold them to that bound.

===================================  ==============================================
figure                               request
===================================  ==============================================
``FIGURE pass_end_bist_cycles``      held, written about 140 cycles before the end
                                     of the pass after a BIST
``FIGURE pass_start_bist_cycles``    held, written about 240 cycles before the end
                                     of the pass after a BIST
``FIGURE soft_release_bist_cycles``  CTRL = 0x0002 written during a soft reset
===================================  ==============================================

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

The bench keeps a copy of the last whole frame the chip took, which is what
the frame SRAM holds. A frame cut by ``rx_sof`` after k whole bins therefore has
a known result as well: η·x₀ of the cut frame for bins 0 to k−1, and η·x₀ of
the copy for bins k to 127. Right after BIST the frame SRAM holds zeros, because
March C- ends with a w0 and an r0 element, so bins k to 127 give 0. The cut is
placed on a bin boundary, so no frame SRAM word is left half written. The new
start and the 15 words after it are dropped, and STATUS.OVERRUN must be set.

Test mode
~~~~~~~~~

In test mode every register is clocked by ``clk`` and reset straight from
``rst_n``, so with ``scan_en`` low the chip runs as in operation with
``rx_clk``, ``spi_sclk`` and ``core_div2_clk`` replaced by ``clk``. The reset run
takes that reading at its end. It stops ``rx_clk``, resets the chip with
``test_mode`` high and checks that ``tx_clk`` follows ``clk`` (high a quarter
period after every rising edge and low a quarter period after every falling
one). Then ``rx_ready``, which is clocked by ``clk`` now, must stay low for the
256 cycles of initialization and rise within 356 ``clk`` cycles of the release.
The result monitor rests while ``test_mode`` is high, because ``tx_data`` may
carry the scan chain outputs there.
In the reset run of ``tb/run.sh`` it rises after 270. A check frame in
operation follows.

Runs
----

===========  ======================================================  ==============================
run          what it covers                                          pass criterion
===========  ======================================================  ==============================
workload     the model's workload stream, throughput and latency     every expected word, figures
                                                                     printed
virus        the model's virus stream (the power workload)           every expected word
dropout      the model's dropout stream, with a speech frame that    every expected word
             shows P22 and P33 at the ceiling in its output, then
             microphones 1 to 3 returning over a quiet microphone 0
guard        the model's guard stream                                every expected word
silence      the model's silence stream, then the gain stream with   every expected word of both
             outputs far above full scale, a clamped Q and a         streams
             divisor of 4
loud         the model's loud stream                                 every expected word
bist         the model's BIST stream                                 every expected word and SPI
                                                                     read
soft         the model's soft reset stream                           every expected word and SPI
                                                                     read
spi          the model's SPI stream, which starts with a frame of    every expected word and SPI
             hard divisions                                          read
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
             one ``rx_clk`` period, each followed by a check frame,
             and test mode with ``rx_clk`` stopped
rxstop       ``rx_clk`` stopped with ``rx_ready`` high while a       ``rx_ready`` low within 272
             speech frame is still in process, then a BIST request,  core cycles of the request and
             with ``rx_clk`` restarted after BIST, during BIST and   held low at the pad while
             before the force acts. Then BIST requests with          ``rx_clk`` is stopped, every
             ``rx_clk`` running and frames taken at the edge where   result out, STATUS and
             ``rx_ready`` falls, one and two edges later, and four   BIST_RESULT as expected, every
             edges later at three phases to ``clk``. Then a BIST     frame taken in the window
             request held through the pass after a BIST, a BIST      computed, cut frames as
             request and a soft reset during BIST, a frame cut by    described above, check frames
             ``rx_sof``, the same right after BIST, SOFT_RESET       correct, figures printed
             written together with BIST_START, and SOFT_RESET
             cleared by a write that sets BIST_START
===========  ======================================================  ==============================

Where requests meet
-------------------

The cases of the interface specification's table of meeting requests are
checked as follows.

=====================================  ==============================================
case                                   check
=====================================  ==============================================
parameter write on the copy cycle,     workload and spi streams, with writes inside
two writes within 80 cycles            frames and between them. Neither case itself
                                       can be placed from the pads: the copy cycle
                                       lies behind a synchronizer, and an SPI write
                                       takes 2.5 µs, over 300 core cycles
BIST request while a frame arrives,    bist stream, and the frames of the rxstop run
during a burst, with the link idle     taken in the four-edge window
``rx_sof`` in the last window edge     rxstop, four edges after the edge at which
                                       ``rx_ready`` falls, with the ``rx_sof`` edge
                                       at about 0.7, 3.2 and 5.7 ns after a ``clk``
                                       edge (printed by the run)
BIST request during the pass after a   rxstop. The pass is placed from the time
BIST                                   ``rx_ready`` took to come back after a request
                                       on an idle link, and the request lands about
                                       140 cycles before its end, then, in a second
                                       round, 240 cycles before it, near its start.
                                       STATUS must show BIST_RUN and not BIST_DONE
                                       3 µs later, ``rx_ready`` must stay low until
                                       the second BIST and its pass are over, and
                                       BIST_DONE must be set at the end
BIST request written with              rxstop, after a BIST that set BIST_DONE,
SOFT_RESET = 1, or while SOFT_RESET    with CTRL written as 0x0003. CTRL
stays set                              must read 0x0001, STATUS must show neither
                                       BIST_RUN nor BIST_DONE during the soft reset
                                       and after it, and ``rx_ready`` must rise
                                       within 456 cycles of the release
a write that clears SOFT_RESET and     rxstop, last step, with the link idle:
sets BIST_START                        CTRL = 0x0001, then CTRL = 0x0002 6 µs
                                       later. CTRL must read 0x0000, STATUS must show
                                       BIST_RUN and then BIST_DONE, ``rx_ready`` must
                                       stay low from the soft reset until 3,072
                                       cycles after the release (two passes and
                                       BIST), and STATUS must read BIST_DONE alone
                                       after the check frame
OVERRUN_CLEAR in the cycle of a new    not checked, see below
overrun
``rx_sof`` inside a frame              rxstop, cut frames as described above
BIST request while BIST_RUN is set     rxstop, about 1,300 cycles into BIST. STATUS
                                       must show BIST_RUN only, and ``rx_ready`` must
                                       be back within 3,216 cycles of the first
                                       request, which leaves no room for a second
                                       BIST
soft reset while BIST runs             rxstop, about 1,300 cycles into BIST. STATUS
                                       must show neither BIST_RUN nor BIST_DONE
                                       during the soft reset and after it, and
                                       ``rx_ready`` must rise within 456 cycles of
                                       the release
soft reset during a burst or a frame   soft stream and reset run
``rx_sof`` on the edge where           rxstop
``rx_ready`` falls
``rx_clk`` stopped                     rxstop, stopped between frames with
                                       ``rx_ready`` high, then a BIST request, and
                                       restarted at three points
``rst_n`` during anything              reset run
=====================================  ==============================================

OVERRUN_CLEAR and a new overrun cannot be placed in the same core cycle from
the pads. The clear reaches the core through the SPI write handshake and the
overrun through the ``rx_clk`` status synchronizer, and each synchronizer adds an
uncertainty of one cycle that the pads do not show. If the clear lands one
cycle after the overrun, OVERRUN reads 0, and if it lands one cycle before,
OVERRUN reads 1, so a sweep across the coincidence would accept either value
and check nothing. The rule belongs in a unit test of the receiver, where both
events can be placed.

Coverage
--------

All runs together reach 99.75% of the RTL's lines and 99.05% of its branches
in the sign-off's coverage check (run bench-gain). Nine places stay unreached.
None of them can be reached from the pads with inputs that the specification
allows, for the reasons below.

=================================  ==============================================
place                              reason
=================================  ==============================================
``mwf_sram``, BIST compare fails   The SRAM models store and return every bit as
                                   written, and no pin disturbs a stored bit, so
                                   the compare can fail only on a faulty memory.
``mwf_lane_frame`` and             The counted word holds a constant 1 below the
``mwf_lane_normalize``, last arm   sign-difference bits, so its lower half is
of the leading-zero count          never all zero.
``mwf_lane_operand``, default      The microcode holds only the operand codes 64
operand code                       to 73.
``mwf_link_rx``, a full pack       A pack takes four words, one a core cycle at
waits for the write buffer         the most, and the buffer is held only in
                                   cycles with a frame SRAM read by the lane,
                                   which come at most two in a row (steps 0 and
                                   1 of a bin). The buffer is therefore empty
                                   again before the next pack is done.
``mwf_mixer``, exponent of 148     The output would be at least 2¹⁹ times full
or more                            scale. For t > 0 the magnitude of vᴴx is at
                                   most (xᴴPx · tr(P·Ry) · Ry00)^½ + 1.5. The
                                   bin's own update keeps xᴴPx below
                                   (4 + t)/β for speech and 1/β for noise, and
                                   Ry00 is at most 2, so y stays below
                                   (4·(2/β)^½ + 1.5)/μ in magnitude. That is
                                   about 2.3·10⁴ times full scale at the
                                   smallest β (2⁻¹²) and μ (1/64). Rounding in
                                   the stored matrices changes this by far less
                                   than the missing factor of 20.
``mwf_mixer``, conversion stages   A stage holds only when the next one holds
hold a result                      a result as well, so two results would have
                                   to sit in adjacent stages, one cycle apart,
                                   while the port refuses a write. Results
                                   leave the lane one bin period (96 cycles)
                                   apart.
``mwf_spi_regs``, edge count held  The count stops only at a 26th rising edge
at 25                              with ``spi_cs_n`` low. The interface allows
                                   exactly 25, and a transaction cut short ends
                                   before the count reaches 25 (reset run).
=================================  ==============================================

Mutants that survive
--------------------

The sign-off draws its mutants with a fixed seed. Most of the survivors of
earlier draws are answered by the checks above: the frame of hard divisions (a
remainder bit of the reciprocal), test mode (the ``rx_clk`` test mux), the frame
cut right after BIST (the frame SRAM's BIST request), the speech frame of the
dropout stream (the ceiling flags) and the returning microphones of the same
stream (the scan of a word's second term). The sign-off's mutants check on this
bench catches 29 of 30 mutants over all modules and 16 of 20 in control logic
(run bench-16: ``signoff run --only bench,coverage,mutants`` on the RTL, bench
and cases of c4ce8a7, the first commit with the returning microphones).

The scan mutant takes the second term of every scan word as live. In the last
word of a sum of an odd number of terms that term is idle, and its operand
fields name register 0, which holds X0. The mutant therefore raises E to
2·e(X0) in the sums of one term (GL, H, HL, B and SX), while V0 and T4 always
hold a term of exponent 258 or more. The bits that the raise drops are worth
less than 2⁻³⁸, so the change shows only where a later step magnifies them, as
in the returning microphones. On a copy of the RTL with this mutant the dropout run
fails at the first word of its last frame (10787 expected, 10791 received).

For each of the five survivors below, the change cannot be seen at the pads
with inputs that the specification allows. The reasons are our reading of the
RTL, since the sign-off's proof did not decide these mutants in its time.

=============================  ==================================================
mutant                         reason
=============================  ==================================================
a bit of the even flag set     The bit is cleared only while the odd frame
cleared by the odd frame's     after it writes its last flag word. That frame is
last flag word (bin 115)       granted only after bin K (at least 120) of the
                               even frame is dispatched, so the flag of bin 115
                               has been read by then.
receive FIFO overflow no       The core pops a word every cycle and the link
longer sets OVERRUN            pushes one every two, so the eight-word FIFO
                               cannot fill at the specified clock rates.
middle context's last-term     It differs only while the middle context is
flag used while it issues no   empty, when no other context issues a product in
product                        its slot, so no sum is ended by it.
ceiling flag of the first      The flag only turns the 1/λ operand of the scan
scan term of the old context   into 1. The derived 1/λ always has exponent 129,
read for step 89 instead of    since λ is clamped to 0xC000 or more, and 1 has
93                             the same exponent, so the scanned exponent does
                               not change. The first scan term never picks a
                               word by the flag.
start_speech of the sequencer  The register is loaded in every cycle, and the
not reset                      lane reads it only with a period start, which
                               cannot come in the first cycle after reset.
=============================  ==================================================

Running
-------

``tb/run.sh`` builds the bench with Verilator (``--binary --timing
-DFUNCTIONAL``), the RTL files named in the design description and the PDK's
cell, pad and SRAM models into ``build/tb`` (or the folder that ``TB_BUILD``
names), plays every run of the design description or those named on the
command line, and prints each run's result and wall time. A run passes when the
last line it prints, apart from the simulator's own report, is ``BENCH PASS``
and no line holds ``BENCH FAIL`` or ``%Error``.
