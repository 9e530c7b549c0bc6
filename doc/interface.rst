Cambric-MWF interface
=====================

The chip has three interfaces: the host link in (``rx_*``), the link out
(``tx_*``) and an SPI slave for control (``spi_*``), plus the core clock, the
reset and two test pins. This document gives what is seen at the pads, fully
enough to build a host and a testbench from it.

Pads
----

======================  ===  ======  ==============================================
port                    dir  edge    function
======================  ===  ======  ==============================================
``clk``                 in   south   core clock, 135.168 MHz
``rst_n``               in   south   reset, active low, asynchronous assertion
``test_mode``           in   south   0 in operation; 1 for scan
``scan_en``             in   south   scan shift enable (with ``test_mode``)
``spi_sclk``            in   south   SPI clock, up to 10 MHz, idle low
``spi_cs_n``            in   south   SPI select, active low
``spi_mosi``            in   south   SPI data in
``spi_miso``            out  south   SPI data out
``rx_clk``              in   west    host link clock from the host
``rx_sof``              in   west    first word of an input frame
``rx_data[15:0]``       in   west    input frame words; scan chain inputs
``rx_ready``            out  west    the chip can take a whole frame
``tx_clk``              out  east    link out clock, ``clk`` divided by two
``tx_sof``              out  east    first word of a result frame
``tx_data[15:0]``       out  east    result frame words; scan chain outputs
======================  ===  ======  ==============================================

The ring also holds three VDD and three VSS core supply pads on each of the north
and south edges, and one IOVDD and one IOVSS pad on each edge (65 pads). Every
output is a 16 mA pad driving up to 5 pF.

Host link in
------------

``rx_data`` and ``rx_sof`` are sampled on the rising edge of ``rx_clk``. The
host launches them so that they are valid from 9.6 ns after one rising edge of
``rx_clk`` at the pad until that next edge, and holds them at least until the
edge has passed (input delay 0 to 9.6 ns). ``rx_clk`` runs at most at
67.584 MHz + 200 ppm. It may be slower, which lengthens a frame's transfer.
``rx_clk`` must run while a frame is sent.

A frame is 1,032 consecutive words with ``rx_sof`` high on the first and low on
the others:

============  ==========================================================
word          contents
============  ==========================================================
0 to 7        voice-activity flags, bit b of word f is bin 16f + b
              (1 = speech, 0 = noise)
8 + 8k + 2m   real part of bin k, microphone m (k = 0..127, m = 0..3)
9 + 8k + 2m   imaginary part of bin k, microphone m
============  ==========================================================

Microphone 0 is the local front microphone and the reference, microphone 1 the
local rear, and 2 and 3 the contralateral pair.

``rx_ready`` is launched on the rising edge of ``rx_clk`` and is valid 9.6 ns
after it at the pad. The host may start a frame (drive ``rx_sof`` high) on
the edge after one at which it samples ``rx_ready`` high, and must start it
within two ``rx_clk`` cycles of that sample; otherwise it samples again. One
high ``rx_ready`` admits exactly one frame: the chip lowers ``rx_ready`` on
the edge that takes ``rx_sof``, and raises it again when it can take the next
whole frame.

Between frames ``rx_data`` is ignored. A ``rx_sof`` that is not admitted is
dropped with the words after it and sets STATUS.OVERRUN. That is a ``rx_sof``
while ``rx_ready`` is low and no grace window is open, and every ``rx_sof``
inside a frame, which also ends that frame there.

Link out
--------

``tx_clk`` is ``clk`` divided by two (67.584 MHz). ``tx_data`` and ``tx_sof``
change on the rising edge of ``tx_clk`` at the pads and the host samples them on
the next rising edge. They are valid from at most 5.2 ns after a rising edge at
the pad until the next rising edge (output delay 9.6 ns, minimum 0). A result
frame is 256 consecutive words with ``tx_sof`` high on the first: for bins 0 to
127, the real and then the imaginary part of y. Between frames ``tx_data`` is 0
and ``tx_sof`` low. The host must take every word; there is no flow control on
this link. ``tx_clk`` runs whenever ``clk`` runs, except in a reset. The
divider is held in the core's hard reset, so ``tx_clk`` is low while ``rst_n``
is low and for up to four ``clk`` cycles after its release. In ``test_mode`` it
carries ``clk`` itself, since the divider is bypassed there.

Result frames come out in the order their input frames were taken. A result
frame starts after the last bin of its input frame is computed.

SPI
---

The chip is an SPI slave with ``spi_sclk`` idle low. ``spi_mosi`` is sampled
on rising edges of ``spi_sclk``. ``spi_miso`` is launched on rising edges and
the host samples it on the next rising edge (a read has one turnaround bit).
The host changes ``spi_mosi`` and ``spi_cs_n`` between 0 and 45 ns after a
rising edge of ``spi_sclk``, and the chip samples them on the next rising edge.
``spi_miso`` is valid at the pad at most 55 ns after its launching edge, so the
host has 45 ns before the edge that samples it, and it holds until that edge. Transactions are framed by ``spi_cs_n`` low, and ``spi_sclk`` is low when
``spi_cs_n`` changes.

Every transaction is 25 rising edges, MSB first:

========  ====================================================================
edges     meaning
========  ====================================================================
1         R/W (1 = read)
2 to 8    register address, bit 6 first
9         turnaround
10 to 25  write: data bits 15 to 0 on ``spi_mosi``. Read: the host samples data
          bits 15 to 0 on ``spi_miso``, launched on edges 9 to 24
========  ====================================================================

A write takes effect at edge 25. In the core, CTRL.SOFT_RESET acts within 4
core cycles of edge 25, and BIST_START and OVERRUN_CLEAR within 6 (for BIST,
``rx_ready`` then falls within 5 ``rx_clk`` cycles). ``spi_cs_n`` must go high after edge 25 and
stay high for at least 100 ns before the next transaction. A transaction cut short
by ``spi_cs_n`` rising has no effect. ``spi_miso`` is 0 outside read data.

Registers
~~~~~~~~~

=======  ==============  ====  =======  =============================================
address  name            type  reset    contents
=======  ==============  ====  =======  =============================================
0x00     ID              RO    0xC4F0   bits 15:4 device code 0xC4F, bits 3:0 the
                               + LANES  lane count
0x01     CTRL            RW    0x0000   bit 0 SOFT_RESET (level); bit 1 BIST_START
                                        (write 1 to request, reads 0); bit 2
                                        OVERRUN_CLEAR (write 1 to clear, reads 0);
                                        bits 15:3 read 0
0x02     STATUS          RO             bit 0 BUSY, bit 1 OVERRUN, bit 2 INIT,
                                        bit 3 BIST_RUN, bit 4 BIST_DONE,
                                        bit 5 BIST_FAIL
0x03     BIST_RESULT     RO    0x0000   bits 11:0 one fail bit for each SRAM (bit b
                                        bank b, bit 10 frame, bit 11 result)
0x04     LAMBDA          RW    0xFD71   λ·65536, clamped to 0xC000..0xFFF0 on use
0x05     MU              RW    0x1000   μ·4096, at least 0x0040 on use
0x06     ETA             RW    0x2000   η·65536
=======  ==============  ====  =======  =============================================

Reads of other addresses return 0, and writes to them are ignored. Registers
read back as written (LAMBDA, MU and ETA unclamped).

STATUS.BUSY is set while an admitted frame is received, a bin is in process or
a result frame is pending or being sent. The words of a dropped frame do not
set it. INIT is set while the core is in reset and while the initialization
pass runs (after reset, soft reset and BIST). BIST_RUN is set from the BIST
request until BIST ends. BIST_DONE is set when BIST ends and cleared when the
next BIST request is taken or by a soft reset. BIST_FAIL is the OR of
BIST_RESULT. OVERRUN is sticky until OVERRUN_CLEAR or a soft reset clears it.
While SOFT_RESET is set, STATUS reads INIT alone (0x0004), even while the
burst that the soft reset lets finish is still being sent. The status bits
are synchronized into the SPI clock, so a read sees them as they were up to two
edges before the read's edge 9.

Parameter timing
~~~~~~~~~~~~~~~~

LAMBDA, MU and ETA are copied into the core at the start of each input frame,
into the set of that frame's parity, so a write during a frame takes effect on
the next one. A write takes effect on the first frame whose ``rx_sof`` reaches
the core at least 80 core cycles after the write's edge 25. A frame that starts
within those 80 cycles may take either set.

Soft reset
~~~~~~~~~~

Writing CTRL.SOFT_RESET = 1 resets the core and the receive logic and lowers
``rx_ready``. A result burst in progress is completed first. Writing 0 releases
the reset, the initialization pass runs, and then ``rx_ready`` rises. The SPI
registers, LAMBDA, MU and ETA keep their values. The reset must stay asserted
for at least 5 µs. Results of frames not yet sent are lost.

Memory BIST
~~~~~~~~~~~

Writing CTRL.BIST_START = 1 requests BIST. ``rx_ready`` falls on an ``rx_clk``
edge, and the chip still takes a frame whose ``rx_sof`` comes within four
``rx_clk`` cycles after the edge at which ``rx_ready`` falls. That frame, and a
frame already started, are received, computed and sent in full. Then BIST runs,
the matrices are reset by the initialization pass, and ``rx_ready`` rises
again. With ``rx_clk`` running, that is at most 2,950 core cycles after the
request's edge 25 or the last word of the last result frame, whichever is
later. A request that a pass holds (one during the pass after a reset or a
BIST, or one written with the release of a soft reset) is answered at most
3,250 core cycles after its edge 25. The next frame has parity 0. BIST_DONE and
BIST_RESULT give the outcome. If ``rx_clk`` is stopped when BIST is requested,
``rx_ready`` is forced low after at most 256 core cycles and stays low until
``rx_clk`` has run again for the link to close.

Where requests meet
-------------------

====================================  ================================================
case                                  outcome
====================================  ================================================
SPI write to LAMBDA, MU or ETA on     the frame that starts takes the old set, the
the frame's parameter copy cycle      next one the new set
two writes within 80 core cycles      both are taken in order; a frame between them
                                      takes one of the two sets
BIST request while a frame arrives    the frame is received, computed and sent, then
                                      BIST runs
BIST request during a result burst    the burst completes, then BIST runs
BIST request while ``rx_ready`` is    ``rx_ready`` falls; a frame started within the
high and the link idle                four-cycle window is taken in full
BIST request while BIST_RUN is set    ignored
BIST request during the pass after    held, and BIST runs as soon as the pass ends;
a reset or a BIST                     ``rx_ready`` stays low in between
BIST request written with             ignored; the soft reset clears BIST_DONE
SOFT_RESET = 1, or while SOFT_RESET   as it always does
stays set
a write that clears SOFT_RESET and    BIST is requested and runs after the
sets BIST_START (CTRL = 0x0002 while  initialization pass
SOFT_RESET is 1)
OVERRUN_CLEAR in the cycle of a new   the new overrun wins and OVERRUN stays set
overrun                               
``rx_sof`` inside a frame             the frame ends there and the new start is
                                      dropped with OVERRUN. The result frame is
                                      sent as usual. A bin whose eight words, or
                                      whose flag word, were not all received has
                                      an undefined result
``rx_clk`` stopped                    allowed at any time between frames. A host
                                      must not start a frame from a sample of
                                      ``rx_ready`` taken before ``rx_clk``
                                      stopped
soft reset during a result burst      the burst completes, then the transmitter
                                      enters reset
soft reset while a frame arrives      the frame is dropped; no result is sent for it
soft reset while BIST runs            BIST stops, the matrices are reset, BIST_DONE
                                      stays clear
``rx_sof`` on the edge where          taken: the host sampled high one edge before
``rx_ready`` falls                    
SPI read of STATUS while a bit        the old or the new value, each bit on its own
changes                              
``rst_n`` during anything             everything stops at once and is reset
====================================  ================================================

Test mode
---------

With ``test_mode`` high every register is clocked by ``clk`` and reset
straight from ``rst_n``. Sixteen scan chains run from ``rx_data[15:0]`` to
``tx_data[15:0]``, shifted while ``scan_en`` is high. Shift runs at 25 MHz,
capture at the functional speed.
