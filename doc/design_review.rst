Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, with
only the requirements and the plan. Each finding below comes with the case that
fails, the fix that the plan now carries, and the test or run that covers it.
Findings R1 to R10 come from the first review, S1 to S4 from a second review
of the plan, and T1 to T9 from a third review of the changes that followed it
(three bins in flight, the shared rotating working store, the one-step-ahead
fetch and the forced link close). C1 and C2 are crossing faults found in the
RTL after the first layouts. The last column says where the check stands; a check that has not
run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - A noise bin's chain of dependent sums is far longer than 96 cycles, so one
       bin at a time per lane never reaches 96/LANES cycles a bin.
     - Bins are dealt round-robin to the lanes. Each lane carries its bins end to
       end and interleaves three of them in a static 288-step schedule, sharing
       one rotating working store. The schedule is generated and checked for one,
       two and three lanes.
     - ``model/mwf_schedule.py`` (checks every resource for LANES = 1, 2 and 3
       and reports the bin period); ``bin_cycles`` of ``test=workload`` against
       the goal lane_cycles_per_bin ≤ 96.
   * - R2
     - serious
     - ``rx_ready`` rises while frame n is still in process, so frame n+1's flags
       and a parameter write reach bins of frame n that are still in flight.
     - Two flag sets and two parameter shadow sets, selected by a frame parity bit
       that travels with each bin. A bin's x stays in its lane from load to output.
       A write captured on the copy cycle takes effect on the next frame.
     - ``test=workload``: alternating flag patterns and a parameter write inside
       every frame, compared word for word with the model.
   * - R3
     - serious
     - With x = 0 a noise bin does P ← P/λ and P overflows its exponent; when the
       signal returns P turns indefinite.
     - P has a ceiling per microphone (CEIL_E), exponents saturate and flush, and
       zero has one encoding. See also S1.
     - ``test=dropout`` (microphones 2 and 3 silent at the smallest λ until the
       ceiling, then restored); ``test=silence`` (whole silent frames).
   * - R4
     - serious
     - The gain is unbounded just above a zero denominator (Ry = 0.76·Rn with
       μ = 1 gives y = −4.6·x₀), and λ + βxᴴg and the reset values are unguarded.
     - w = 0 whenever tr(P·Ry) − 4 ≤ 0, so the denominator is at least μ. μ has a
       floor and λ a legal range, both clamped on use, with legal reset values.
       xᴴg is clamped at zero.
     - ``test=guard`` (speech at 0.76 times the learned noise; first frames after
       reset without an SPI write); ``test=spi`` (clamped λ and μ).
   * - R5
     - serious
     - BIST started while a frame arrives or a burst is sent overwrites the frame
       SRAM and sends March data; with ``rx_clk`` stopped ``rx_ready`` cannot fall.
     - BIST start is a request: ``rx_ready`` falls, frames already started and
       bursts complete, state clears, BIST runs, the initialization pass follows.
       See S3 for how ``rx_ready`` falls.
     - ``test=bist`` (request mid-frame and mid-burst); ``test=rxstop``
       (``rx_clk`` stopped and restarted around a request).
   * - R6
     - moderate
     - A soft reset that clears the core half of the SPI handshake makes the core
       take the held soft-reset word again; a soft reset mid-burst cuts the burst.
     - The core half of the handshake, the parameter sets and the divider are
       outside the soft reset. The transmitter ends a burst before it enters
       reset.
     - ``test=soft`` (soft reset after a drain and mid-burst, then a write and
       read-back, then a clean frame).
   * - R7
     - serious
     - The first floorplan put 25,700 cells into a 0.47 mm² spine while 0.7 mm²
       beside the banks held nothing.
     - The bank columns stand against the west and east core edges. The spine
       holds only the lanes, the rest of the datapath sits in the band below.
     - The floorplan check in CI (macro positions, spine density below 65%); the
       placed run's density map.
   * - R8
     - serious
     - ``spi_miso`` launched on the falling edge leaves 2 ns for a 3.4 ns pad.
     - ``spi_miso`` is launched on the rising edge and sampled by the host on the
       next one, with one turnaround bit.
     - STA of ``spi_miso`` in ``func`` and ``bist``; the bench's SPI master samples
       as specified in every run.
   * - R9
     - moderate
     - The SRAMs need up to 1.06 ns of hold on their inputs at the slow corner, so
       a register beside the pins misses by about 0.8 ns.
     - Every SRAM input is launched from a falling-edge register beside the
       macro, which gives half a period of hold.
     - Hold on the SRAM pins at the slow and fast corners in the routed runs:
       +3.39 ns on A_DIN and +3.67 ns on A_ADDR at global route of int-1 (slow),
       and no SRAM pin among the hold misses of the whole sign-off run of int-2
       (func and bist, slow and fast).
   * - R10
     - moderate
     - The 16 mA output pad's Liberty maximum capacitance is below the 5 pF load.
     - The output pads' outside pins are listed under ``[[timing.macro_pin]]``
       with that reason and held to their tables' range.
     - The electrical check of the whole sign-off run, with the output pads'
       outside pins listed: on int-2 (whole3) its worst misses are core pins of
       the lane store.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - A ceiling that skips the 1/λ scaling for a whole bin stops the working
       microphones forgetting too. With microphones 2 and 3 silent, their
       diagonals reach the ceiling, the local block of Rn stops forgetting and
       grows about elevenfold over 1,000 hops, the trace falls and w becomes 0.
     - The ceiling is per microphone: entry (i, j) is scaled by 1/λ only when
       neither microphone is at the ceiling. The scaling matrix is positive
       semidefinite, so P stays positive definite.
     - ``test=dropout``; the case generator asserts that the local entries kept
       forgetting after the ceiling was reached.
   * - S2
     - serious
     - A loud noise bin after quiet ones makes the new diagonal of P a difference
       of nearly equal numbers, and rounding can leave it at −1 LSB. With xᴴg
       clamped at zero, P then only grows more negative and the bin stays muted.
     - After the update, a diagonal that is not positive replaces all of that
       bin's P with P0 before it is used or written back, so the bin relearns
       instead of staying muted.
     - ``test=loud``.
   * - S3
     - serious
     - ``rx_ready`` cleared asynchronously for a BIST request can change while the
       host samples it, and a host that saw it high may still start a frame the
       chip no longer expects.
     - ``rx_ready`` is an ``rx_clk`` register. A request lowers it on an
       ``rx_clk`` edge, and ``rx_sof`` is still taken for four cycles after that
       edge. A core timeout forces it low when ``rx_clk`` has stopped, and the
       force is kept until the link has closed. Resets still clear it
       asynchronously.
     - ``test=bist`` (request while the link is idle and ready); ``test=rxstop``.
   * - S4
     - serious
     - An accumulator exponent fixed one stage ahead cannot take a larger later
       term: with a first product at exponent 0 and a third at 10, the third
       overflows the 44-bit accumulator.
     - The lane scans the exponents of all terms of a sum before its first product
       is aligned, and holds the maximum for the whole sum. The scan has its own
       read ports and its cycles are part of the static schedule.
     - The model's sum definition and its order-independence test; the lane unit
       test against the model; every bench run compares exactly.

Third review
------------

The reviewer rechecked the schedule from the generated listing (register
lifetimes over all sixteen type mixes of four bins in a row, scan and
multiply reads, write slots, queue depth, bank and reciprocal slots at one to
three lanes) and found no fault there. The faults are all in the link close,
BIST and status control.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - T1
     - serious
     - If the link close ends when BIST starts, an untaken grant raises
       ``rx_ready`` during March C-. With ``rx_clk`` stopped through BIST, the
       receive side never sees the close and the force would hold ``rx_ready``
       low for good.
     - The close request is held through stop, BIST and init, and while the
       timeout force is set, and the force is released only by the receive
       side's own closed report.
     - ``test=rxstop`` (stop through BIST, restart during BIST and before the
       force); ``test=bist``.
   * - T2
     - serious
     - An untaken grant that survives BIST can be cancelled by the next grant
       toggle, so ``rx_ready`` never rises again.
     - The receiver discards an untaken grant when it closes, and the sequencer
       forgets its pending grant when BIST ends and holds a new one while a
       close is requested.
     - ``test=rxstop`` (BIST request while idle, then a frame).
   * - T3
     - serious
     - A frame started on the last edge of the four-edge window reaches the
       core one cycle after the closed report, so BIST could start under it.
     - The stop ends only after 16 quiet cycles over the closed report, the
       writer, the frame count, the lanes and the results, which covers a
       start word still in the receive FIFO.
     - ``test=rxstop``: frames started on the fourth edge at three phases of
       ``rx_clk`` against ``clk``.
   * - T4
     - moderate
     - A host that samples ``rx_ready`` high and then stops ``rx_clk`` can start
       a frame after the chip has closed the link by timeout.
     - None in the design. The interface lets ``rx_clk`` stop at any time
       between frames and forbids starting a frame from a sample of
       ``rx_ready`` taken before ``rx_clk`` stopped.
     - None; a protocol rule of the host.
   * - T5
     - moderate
     - The interface gave no outcome for ``rx_sof`` inside a frame.
     - The design ends the frame and computes the missing bins from what the
       frame SRAM holds; the interface now says so.
     - ``test=rxstop``: frames cut by ``rx_sof`` after a whole frame and after
       BIST.
   * - T6
     - moderate
     - A BIST request during the pass after a reset or a BIST was dropped, and
       BIST_DONE then stayed set from the run before.
     - The sequencer holds such a request and ends the pass in stop, so BIST
       runs next. A request written with SOFT_RESET set is ignored, as the
       interface now says.
     - The sequencer unit bench; ``test=rxstop`` (a request during the pass
       after a BIST, and one written with SOFT_RESET).
   * - T7
     - moderate
     - The unit description of the frame parity allowed two readings in the
       cycle that announces a frame.
     - ``frame_parity`` is the parity of the frame that ``frame_started``
       announces, valid in that cycle and held to the next.
     - ``test=workload`` (a parameter write in every frame).
   * - T8
     - moderate
     - The latency derivation still used the result step of the two-bin plan.
     - The derivation uses the step at which y leaves the lane in the
       generated schedule.
     - ``test=workload`` measures latency_us.
   * - T9
     - moderate
     - The interface gave no outcome when OVERRUN_CLEAR meets a new overrun.
     - The set wins, as the interface now says.
     - None: the two requests cross separate synchronizers, so the ports
       cannot place them in one core cycle.

Crossing faults
---------------

Three later faults lie where one clock or reset domain hands state to another,
so a zero-delay simulation of the chip cannot show them.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - serious
     - A grant given in the core cycle of a BIST request crosses on its own
       synchronizer bit and can reach ``rx_clk`` one edge after the stop. The
       receiver has already closed and discarded the old toggle, so the grant
       stays pending through BIST, the next grant cancels it, and ``rx_ready``
       never rises again.
     - The receiver discards grants at its closing edge and at the edge after
       it. No grant comes during a stop, so nothing later is lost.
     - The receiver unit bench: the grant bit held back one ``rx_clk`` edge
       behind the stop, then a frame after the stop.
   * - C2
     - moderate
     - A soft reset cleared the core asynchronously, at a moment set by
       ``spi_sclk``, while the transmitter still sent a burst and took the
       mixer's write registers. A write with address bit 7 already cleared
       lands in the half that the burst reads.
     - The soft reset passes a two-flop synchronizer on ``clk`` before it
       clears the core, and the transmitter ignores the core's writes,
       completions and clears from that edge on.
     - The result path unit bench: soft resets at 16 points in a burst, with
       the mixer's outputs cleared in two steps around one ``clk`` edge.
   * - C3
     - moderate
     - With C2's synchronizer in the release path too, the release of a soft
       reset passed four flops and a BIST request written with it (CTRL =
       0x0002 while SOFT_RESET is set) two, so the sequencer sampled the
       request while still in reset and no BIST ran.
     - The core and receive reset synchronizers are released by the
       register's level itself, two ``clk`` edges after edge 25, and the
       request reaches the sequencer at least one cycle later. The assertion
       still comes from the synchronized level.
     - ``test=rxstop``: CTRL = 0x0001, then CTRL = 0x0002 6 µs later, with
       BIST_RUN, BIST_DONE and ``rx_ready`` checked after the BIST.

Where the checks stand
----------------------

========  ===================================================================
finding   state of its test or run
========  ===================================================================
R1        the schedule checker passes for one, two and three lanes with three
          bins in flight (two could not be placed, see ``runs/``);
          ``test=workload`` gives bin_cycles 96.0 at one lane
R2        ``test=workload`` passes
R3        ``test=dropout`` and ``test=silence`` pass
R4        ``test=guard`` and ``test=spi`` pass
R5        ``test=bist`` and ``test=rxstop`` pass
R6        ``test=soft`` passes
R7        the floorplan check passes the macro positions and a spine density
          of 30.5% on the placed chip (ci-place); no routing overflow (int-1)
R8        ``spi_miso`` meets its budget at global route (spi_clk setup slack
          45.4 ns, int-1)
R9        every SRAM input is launched on the falling edge; at global route
          of run int-1 the worst hold at the SRAM pins is +3.39 ns on A_DIN
          and +3.67 ns on A_ADDR at the slow corner, with no hold cells; no
          SRAM pin is among the hold or removal misses of the whole sign-off
          run of int-8 (every mode, slow and fast)
R10       the electrical check of the whole sign-off run of int-8, with the
          output pads' outside pins listed under ``[[timing.macro_pin]]``,
          finds no pad pin over a limit; its one miss is a core pin, listed
          in ``signoff/pending``
S1        ``test=dropout`` passes; the case generator asserts that the local
          entries kept forgetting
S2        ``test=loud`` passes, with the recovery taken in 32 bins
S3        ``test=bist`` and ``test=rxstop`` pass
S4        the model's order-independence test, the lane unit test against the
          model and every bench run pass
T1        ``test=rxstop`` and ``test=bist`` pass
T2        ``test=rxstop`` passes
T3        ``test=rxstop`` passes with frames started on the fourth window
          edge at three clock phases
T4        none; a rule of the host in the interface
T5        ``test=rxstop`` passes with frames cut by ``rx_sof``
T6        the sequencer unit bench and ``test=rxstop`` pass (request during
          the pass after a BIST, request written with SOFT_RESET)
T7        ``test=workload`` passes
T8        ``test=workload`` gives latency_us 82.7
T9        not testable from the ports: the clear and the overrun cross
          separate synchronizers (``doc/testbench.rst``)
C1        the receiver unit bench passes the late grant (``make test-units``)
C2        the result path unit bench passes all 16 soft resets, 8 of them
          with a write at the edge inside the clear (``make test-units``)
C3        ``test=rxstop`` passes the write that clears SOFT_RESET and sets
          BIST_START
========  ===================================================================
