Unit interfaces
===============

This page fixes the ports between the units of ``mwf_core``, so that every unit
can be written and tested on its own. All ports are active high unless the name
ends in ``_n``. "Registered" means driven straight from a flip-flop. Cycle
numbers follow the bank access timing of the specification: a field issued by a
lane in step c is in cycle c.

Hierarchy
---------

==========================  =============================  =========================
instance                    module                         holds
==========================  =============================  =========================
u_core                      mwf_core #(LANES)              everything below the pads
u_core.u_clock_reset        mwf_clock_reset                divider, muxes, resets
u_core.u_spi                mwf_spi_regs
u_core.u_link_rx            mwf_link_rx                    u_frame_ram (mwf_sram)
u_core.u_sequencer          mwf_sequencer
u_core.g_lane[l].u_lane     mwf_cmac_lane #(LANE, LANES)    u_program_young,
                                                            u_program_middle,
                                                            u_program_old
                                                            (mwf_lane_word),
                                                            u_program_start
                                                            (mwf_lane_program)
u_core.u_reciprocal         mwf_reciprocal
u_core.g_bank[b].u_bank     mwf_bank_port #(BANK)          u_ram (mwf_sram)
u_core.u_mixer              mwf_mixer
u_core.u_link_tx            mwf_link_tx                    u_result_ram (mwf_sram)
u_core.u_mbist              mwf_mbist
==========================  =============================  =========================

Library wrappers (``rtl/lib``)
------------------------------

=====================  ==============================================================
module                 function
=====================  ==============================================================
mwf_sram #(WIDTH)      one SRAM macro (WIDTH 48, 64 or 32 selects
                       RM_IHPSG13_1P_256x{WIDTH}_c2_bm_bist) with falling-edge input
                       registers, a rising-edge read register, BIST data and
                       compare
mwf_sync #(WIDTH)      two-flop synchronizer per bit, no reset logic other than an
                       asynchronous clear
mwf_reset_sync         asynchronous assert, two-flop synchronous release, test
                       bypass to the raw reset
mwf_clock_mux          glitch-free in the static sense only: a plain 2:1 cell mux
                       for ``test_mode`` selection (select is static in operation)
mwf_clock_gate         latch-based clock gate (kit cell sg13g2_slgcp_1 with test
                       enable) for register groups with a common enable
mwf_clock_buffer       a kit clock buffer, for the forwarded clock and named clock
                       roots
=====================  ==============================================================

mwf_sram ports
~~~~~~~~~~~~~~

====================  ===  =====  =========================================================
port                  dir  width  meaning
====================  ===  =====  =========================================================
clk                   in   1      ``core_clk``
rst_n                 in   1      clears the BIST fail flag and the read-valid state
request               in   1      access in this cycle (registered by the caller)
write                 in   1      1 write, 0 read
address               in   8
write_data            in   W
read_data             out  W      read register; valid two cycles after the request
                                  cycle and held until the next read
bist_enable           in   1      the macro's BIST port is selected (static during BIST)
bist_request          in   1      BIST access in this cycle
bist_write            in   1
bist_address          in   8
bist_value            in   1      every bit of the BIST write word
bist_expect           in   1      every bit expected in the read word of this request
bist_check            in   1      compare the read word of this request
bist_fail             out  1      sticky: a checked read differed
====================  ===  =====  =========================================================

The caller's request is in cycle k. The falling-edge register takes it in the
middle of k, the macro is clocked at the end of k, and read_data is valid from
k+2 (its register captures at the end of k+1). For BIST the same timing holds,
and the comparison of a request of cycle k happens on read_data in cycle k+2,
with bist_expect and bist_check delayed inside the wrapper.

Lane
----

mwf_cmac_lane #(LANE = 0..2, LANES = 1..3)

========================  ===  ======  =====================================================
port                      dir  width   meaning
========================  ===  ======  =====================================================
clk, rst_n                in   1
period_start              in   1       the next cycle is step 0 of the lane's period
start_valid               in   1       with period_start: a bin is given to the young context
start_bin                 in   7
start_parity              in   1
start_speech              in   1       1 speech program, 0 noise program
params_even               in   336     parameter set of parity 0: LAMBDA, BETA, LINV, LOB,
                                       MU, ETA, OMETA, 48 bits each, LAMBDA in bits 47:0
params_odd                in   336     parameter set of parity 1
bank_read_valid           out  1       registered; the request of the previous cycle
bank_read_bank            out  4
bank_read_address         out  8       {P = 0 / Ry = 1, bin}
bank_write_valid          out  1       registered
bank_write_bank           out  4
bank_write_address        out  8
bank_write_data           out  48
bank_read_data            in   480     read registers of banks 0..9, bank b in bits 48b+47:48b
frame_read_valid          out  1       registered
frame_read_address        out  8       {bin, word}
frame_read_data           in   64      frame SRAM read register
recip_valid               out  1       registered; operand to the reciprocal unit
recip_operand             out  48      registered; zero when recip_valid is low
recip_result              in   48      the unit's output; the lane takes it in the cycle its
                                       schedule gives
y_valid                   out  1       registered
y_entry                   out  48      registered
y_bin                     out  7
y_parity                  out  1
busy                      out  1       any context holds a bin
========================  ===  ======  =====================================================

The lane registers period_start and the start_* inputs where they arrive, so
its step 0 is the cycle after the period start pulse. Its step counter, young
context and per-role valid and type are registers formed from the incoming
pulse a cycle ahead, and so are the contexts and valids of the three words
fetched for the next step, which feed the read select decode.

Cycle relations: a load issued in step c drives bank_read_valid (or
frame_read_valid) in c+1, the bank port registers it at the end of c+1, the
wrapper's request cycle is c+2, read data is on bank_read_data (or
frame_read_data) in c+4, where the lane registers it. It is converted and
handed to the working store in c+5 and is in the store at the end of c+6. A
store issued in step c drives bank_write_* in c+1. A reciprocal request issued
in step c drives recip_valid in c+1, its result is on recip_result in c+11 and
is in the store at the end of c+12. y_valid is high in c+7 for a Y sum whose
last term issued in c.

Outputs that are idle are zero, so the core combines the lanes' buses with OR.

mwf_lane_program (generated)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generated file also holds mwf_lane_word, which is mwf_lane_program with
every output registered (an extra input ``clk``), and the wrapper mwf_lane_file.

Combinational. Inputs ``step`` (9 bits, 0..287) and ``speech``. Outputs, one per
microword field: scan0_en, scan0_a[6:0], scan0_b[6:0], scan0_dbl,
scan0_pick, scan0_entry[3:0], scan1_en, scan1_a[6:0], scan1_b[6:0], scan1_dbl,
scan1_pick, scan1_entry[3:0], scan_first, scan_last; mac_en, mac_a[6:0], mac_b[6:0],
mac_conj_a, mac_conj_b, mac_neg, mac_dbl, mac_pick, mac_entry[3:0], mac_first,
mac_last, mac_dst[6:0], mac_real, mac_clamp, mac_diag, mac_pos, mac_out; load_en,
load_frame, load_bank[3:0], load_ry, load_word, load_dst[6:0]; store_en, store_bank[3:0],
store_ry, store_src[6:0]; recip_en, recip_src[6:0], recip_dst[6:0], recip_guard.

Semantics of the fields are in the specification (Microcode). In addition:

- ``pick`` applies to operand A: address a becomes a+1 when neither microphone
  of entry ``entry`` is at the ceiling. Code 49 (SCALE) uses the same entry.
- ``scan_first`` starts a new running maximum of the word's context,
  ``scan_last`` pushes it into that context's exponent queue. A scan of one word
  has both. ``scan1`` is used only together with ``scan0``, and both terms of a
  word belong to one sum.
- A load with load_frame = 1 reads frame SRAM word {bin, load_word} and writes
  registers load_dst and load_dst + 1 (X[2·load_word] and X[2·load_word + 1]).
  load_dst is even.
  A load with load_frame = 0 reads bank load_bank at {load_ry, bin} and writes
  register load_dst. Loading a diagonal bank of P (0, 4, 7, 9) also sets the
  ceiling flag of its microphone, from step c+6.
- A store reads register store_src through port C and writes it to bank
  store_bank at {store_ry, bin}.
- Every register address is logical and is rotated by the bin's base into the
  shared file (specification, Microcode). The generated wrapper mwf_lane_file
  passes N and S to mwf_lane_store.
- The young context's flags (pos, diag, ceiling) are cleared when it takes a
  bin.
- A store of a P entry writes the entry's P0 value (diagonal banks: e = 145,
  mr = 0x40000; others zero) instead of the working store value when the
  context's diag flag is set, and a guarded reciprocal returns zero when pos is
  clear or the diag flag is set.

Reciprocal
----------

mwf_reciprocal: inputs clk, rst_n, operand_valid, operand[47:0] (the OR of the
lanes' registered buses). Output result[47:0]: for an operand in cycle k, the
result of the specification's recip() is on result in cycle k+10 and zero in
cycles with no result. Latency is exactly 10 and one operand can be taken every
cycle.

Bank port
---------

mwf_bank_port #(BANK = 0..9), one beside each bank.

========================  ===  ======  =====================================================
port                      dir  width   meaning
========================  ===  ======  =====================================================
clk, rst_n                in   1
lane_read_valid           in   LANES   from each lane (bank field already decoded by the
                                       port: only requests whose bank equals BANK count)
lane_read_bank            in   4·L
lane_read_address         in   8·L
lane_write_valid          in   LANES
lane_write_bank           in   4·L
lane_write_address        in   8·L
lane_write_data           in   48·L
init_valid                in   1       initialization pass write of address init_address
init_address              in   8       P0 diagonal or zero, by BANK and address bit 7
read_data                 out  48      the bank's read register
bist_*                    in           the mbist bus, passed to the wrapper
bist_fail                 out  1
========================  ===  ======  =====================================================

The port registers the selected request at the end of the cycle it arrives in,
and that register drives the wrapper's request cycle.

Sequencer
---------

mwf_sequencer #(LANES). Keeps the slot counter, drives each lane's
period_start, start_valid and the shared start_bin, start_parity and
start_speech, reads the flag of the dispatched bin from the receiver, grants
frames, runs the initialization pass and the control state.

========================  ===  ======  =====================================================
port                      dir  width   meaning
========================  ===  ======  =====================================================
clk, rst_n                in   1       core domain
period_start              out  LANES
start_valid               out  LANES
start_bin                 out  7
start_parity              out  1
start_speech              out  1
frame_started             in   1       pulse from the receiver: a granted frame began
frame_parity              in   1       parity of the frame being received
bins_written              in   8       bins of the frame being received that are in the
                                       frame SRAM (0..128)
writer_busy               in   1       a frame is being received
flag_parity               out  1       flag look-up
flag_bin                  out  7
flag_speech               in   1
grant                     out  1       pulse: admit one more frame
link_stop                 out  1       level: close the link (BIST)
link_closed               in   1       the receiver has closed the link (synchronized, or
                                       after its timeout)
writer_clear              out  1       pulse: clear the frame writer and flag sets
init_valid                out  1       to every bank port
init_address              out  8
lanes_busy                in   LANES
result_pending            in   1       from the mixer and transmitter: a result frame is
                                       being collected, is complete or is being sent
result_half_busy          in   2       the result SRAM half of each parity is not free
result_clear              out  1       pulse: clear the mixer and transmitter state
bist_request              in   1       pulse from the SPI core side
bist_start                out  1       pulse to the BIST controller
bist_done                 in   1       pulse from the BIST controller
state_init                out  1       status
state_bist                out  1       status
busy                      out  1       status
========================  ===  ======  =====================================================

Link receiver
-------------

mwf_link_rx. Ports on the ``rx_clk`` side: rx_clk, rx_rst_n, rx_sof, rx_data[15:0]
(from the pads), rx_ready (to the pad, after the force gate). Core side: clk,
rst_n, grant, link_stop, link_closed, writer_clear, frame_started,
frame_parity, bins_written, writer_busy, flag_parity, flag_bin, flag_speech,
overrun (sticky level), overrun_clear (pulse), frame_read_valid,
frame_read_address, frame_read_data[63:0] (the OR of the lanes' buses, and the
frame SRAM read register back), and the mbist bus for u_frame_ram with its
bist_fail. The frame parity toggles at every frame start and is cleared by
writer_clear.

Mixer
-----

mwf_mixer #(LANES): inputs y_valid, y_entry, y_bin, y_parity of each lane
(combined by OR); outputs write_valid, write_address[7:0] = {parity, bin},
write_data[31:0] to the transmitter's result SRAM port, which answers
write_ready. frame_complete (pulse) with complete_parity when the 128th result of
a parity is written. result_clear clears its counters.

Link transmitter
----------------

mwf_link_tx. Core side: clk, tx_rst_n (transmit domain reset), div2_clk,
div2_rst_n, div2_phase (a burst starts only while it is high, so every link
word is launched at a falling edge of ``core_div2_clk``), the mixer's write port, frame_complete, complete_parity,
result_clear, core_reset (the synchronized soft reset, while which the core's
outputs are ignored), result_pending, result_half_busy[1:0], burst_active (to the clock and reset
unit, which holds off the soft reset), the mbist bus for u_result_ram with
bist_fail. Pad side: tx_sof, tx_data[15:0] (from ``core_div2_clk`` registers).
The forwarded ``tx_clk`` comes from mwf_clock_reset.

SPI registers
-------------

mwf_spi_regs #(LANES). SPI side: spi_clk (after the test mux), spi_rst_n,
spi_cs_n, spi_mosi, spi_miso. Core side: clk, core_rst_n (not the soft reset:
the core half of the handshake, the written set and the shadow sets are reset by
``rst_n`` only), frame_started, frame_parity, params_even[335:0],
params_odd[335:0], soft_reset (level, from the SPI register, to the
synchronizer in mwf_clock_reset), bist_request (pulse), overrun_clear (pulse), and the status
inputs busy, overrun, state_init, state_bist, bist_done_flag, bist_result[11:0].

Memory BIST
-----------

mwf_mbist: clk, rst_n, start (pulse), done (pulse), running (level), the
broadcast bus bist_enable, bist_request, bist_write, bist_address[7:0],
bist_value, bist_expect, bist_check, and fail[11:0] from the wrappers, which it
holds as the result when done.

Clocks and resets
-----------------

mwf_clock_reset: inputs clk (pad), rst_n (pad), rx_clk_pad, spi_sclk_pad,
test_mode, soft_reset, burst_active. Outputs core_clk (= clk), rx_clk,
spi_clk, div2_clk (``core_div2_clk``, ``clk`` in test mode), div2_phase (the
divider register, high in the core cycle at whose end ``core_div2_clk`` falls),
tx_clk (forwarded, to the pad), core_rst_n (``rst_n`` or soft reset, synchronized), core_hard_rst_n
(``rst_n`` only, synchronized), rx_rst_n, spi_rst_n (raw ``rst_n``), tx_rst_n
and div2_rst_n (soft reset only once burst_active is low), soft_reset_core (the
soft reset after its ``clk`` synchronizer, which asserts core_rst_n and
rx_rst_n, to the transmitter's core_reset). core_rst_n and rx_rst_n are
released by the soft_reset level itself.
