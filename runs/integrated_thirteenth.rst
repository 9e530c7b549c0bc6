Run int-13
==========

int-13 is the first layout of the RTL with the two crossing mends of 703f5af
(C1 and C2 of ``doc/design_review.rst``). It is ``make signoff
NUM_CORES=12`` on a clean clone of 703f5af, started at 03:29, with twelve
threads in place of int-12's eight so that it could end within the working
day. The stages up to the routed database read nothing that later commits
changed.

Synthesis, placement and routing
--------------------------------

================================  ========================  ==========================
figure                            int-13                    int-12
================================  ========================  ==========================
synthesis (Yosys)                 03:29 to 03:30            n/a
placement, worst setup slack      -0.04 ns (03:50)          see int-11
global route overflow             0 (04:27)                 0
routed nets at global route       102,071                   n/a
detailed route                    0 violations, 9.40 m      0 violations
                                  of wire (04:50)
================================  ========================  ==========================

ECO
---

The ECO's first pass died twice at the same line, at 04:56 and again at
05:03 on a second start of the same database::

    [INFO FLW-1003] u_core/u_clock_reset/eco_divider_delay43553 (sg13g2_buf_4) in front of the divider's clock pin: ...
    [INFO FLW-1028] 391 diodes leave their nets for the repair; the diodes of 27 nets near their limits stay.
    Signal 11 received
     2# sta::Path::prevArc(sta::StaState const*) const
     3# sta::Genclks::copyGenClkSrcPaths(sta::Vertex*, sta::TagGroupBldr*)
     ...
     9# rsz::RepairDesign::repairDesign(...)

The timer keeps the source paths of the generated clock ``core_div2_clk``
apart from its arrivals. The first pass had put a buffer in front of the
divider's clock pin, which lies on those source paths, and the first search
of ``repair_design`` read a stale one. From af47087 the ECO drops every
arrival (``sta::arrivals_invalid``) before the electrical repair, and the
third start at 05:04 went through. That commit changes only ``flow/eco.tcl``
and files that no stage reads, and it went into the clone before the restart,
which began again from the routed database.

================================  ==========================  ==========================
check after the pass              pass 1 (05:04 to 06:09)     pass 2 (06:09 to 06:51)
================================  ==========================  ==========================
setup, func slow                  -0.009 ns, 1 endpoint       +0.096 ns
                                  (a lane register)           (``u_link_rx/word_count[6]``)
setup, capture slow               -0.009 ns                   +0.109 ns
hold, shift and capture           -0.478 ns slow,             -0.382 ns slow,
                                  -0.316 ns fast              -0.278 ns fast
                                  (``word_count[6]``)         (``word_count[6]``, 5
                                                              endpoints at fast)
hold, func                        +0.076 ns fast              +0.076 ns fast
capacitance, slow                 1 pin (bank 8 SRAM          1 pin (bank 5
                                  ``A_DOUT[29]``, 65.7 fF     ``read_word[38]`` output,
                                  against 64)                 301.3 fF against 300)
slew                              met                         met
antenna nets                      1                           0
================================  ==========================  ==========================

The one miss that the passes could not take is hold at the data pin of
``u_link_rx/word_count[6]`` in shift and capture. Its path starts at the
``rx_sof`` pad, which the tester may move right at the ``clk`` edge, and ends
at an ``rx_clk`` register, which in the test modes gets ``clk`` through the
``rx_clk`` test mux 2.88 ns after the pad (slow corner). The same path is the
functional setup path of ``rx_sof``, whose 9.6 ns input delay leaves 5.2 ns
of the ``rx_clk`` period, and it already holds 1.36 ns of delay cells. The
first pass's test-mode delay step found no cell that kept 0.05 ns of that
setup and left the pin. The second pass's hold repair then took 0.18 ns off
the miss (-0.478 to -0.297 ns in its own view) and used up the setup to
+0.066 ns, so the two limits now meet at this pin. A falling ``rx_sof``
sets the setup and a rising one the hold.

A further pass cannot give the pin its delay without breaking the setup,
so the run was stopped in its third pass at 06:53, as one that no longer
converges, and the finish, GDS and views were made from the second pass's
result with ``make do-finish``, ``make do-gds`` and ``make do-views``.
(The third pass had only read the database; the second pass's database and
extraction went back under their final names, which is what ``make
signoff ECO_PASSES=2`` leaves.)

End of the run
--------------

The machine was shut down at about 07:00, while ``make do-gds``, ``make
do-views`` and a sign-off check of the slack and electrical groups on the
finished database were running. None of them had reported, and the machine
that came back held none of the run's folders, so int-13 left no database, no
GDS and no sign-off figure. Its figures above are the ECO's own checks, read
from its logs while it ran.

What it leaves is the cause of its one miss, which the next layout of the same
RTL has to answer: the delay for test-mode hold at ``word_count[6]`` cannot go
at that pin, whose net the functional setup path shares. From the commit after
af47087 the ECO's first round has a step that walks such a pin's worst
test-mode hold path back from the pin and puts a delay cell on the first cell
input of that path whose own paths keep their setup (``doc/implementation.rst``,
ECO stage).
