Cambric-MWF specification
=========================

Cambric-MWF is the noise-reduction chip of a binaural hearing aid. Every 32-sample
hop at 24 kHz (1.333 ms) the aid's DSP sends us one frame of 128 frequency bins
from four microphones, and we send back 128 filtered bins for the local ear. For
every bin we keep two 4x4 Hermitian matrices, the speech-plus-noise covariance
Ry and the inverse noise covariance P, and apply a rank-one speech-distortion
weighted multichannel Wiener filter. The chip is one flat level, ``mwf_chip``, in
IHP SG13G2 with a 65-pad ring, and runs its core at 135.168 MHz.

This document is the plan. It fixes the arithmetic to the bit, the schedule, the
units and their interfaces, the floorplan and the clocking. The ports and
registers seen from outside are in the interface specification
(``doc/interface.rst``), and the review findings with their tests are in
``doc/design_review.rst``.

Filter
------

For a bin with inputs x (four complex samples, microphone 0 is the local front
microphone and the reference), forgetting factor λ and β = 1 − λ:

- speech bin: Ry ← λRy + βxxᴴ
- noise bin: g = Px, then P ← (P − ggᴴ / (λ/β + xᴴg)) / λ, which is the
  Sherman-Morrison update of Rn ← λRn + βxxᴴ
- every bin, after its update: v = P·Ry·e₀ − e₀, t = tr(P·Ry) − 4, and
  w = v / (μ + t), with w = 0 whenever t ≤ 0
- output y = (1 − η)·wᴴx + η·x₀

The voice-activity flag of the bin (from the host) selects speech or noise.
Only the matrix of the bin's type is updated and written back. Both are read.

Numbers
-------

Samples
~~~~~~~

Input and output samples are 16-bit two's complement and stand for s·2⁻¹⁵,
so full scale is [−1, 1). Outputs saturate.

Matrix entries
~~~~~~~~~~~~~~

An entry is 48 bits: an 8-bit exponent e in bits 47:40, the real mantissa in bits
39:20 and the imaginary mantissa in bits 19:0. Mantissas are 20-bit two's
complement. The value is

   (mr + j·mi) · 2⁻¹⁹ · 2^(e − 128)

e = 0 is the zero encoding, and its mantissas are always 0. A nonzero entry is
normalized: at least one mantissa has bit 19 different from bit 18. The same
format holds every quantity inside a lane (inputs, intermediate sums,
parameters, constants). Real quantities have mi = 0.

Examples: 1.0 is (e = 129, mr = 0x40000). −1.0 is (e = 128, mr = 0x80000).
4.0 is (e = 131, mr = 0x40000).

Converting a sample to an entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample pair (sr, si) becomes mr = sr·16, mi = si·16, e = 128, and is then
normalized: n is the smaller of the two mantissas' redundant sign bit counts
(for a 20-bit value, the number of leading bits equal to bit 19, minus one), both
mantissas are shifted left by n, and e = 128 − n. If both samples are 0 the entry
is zero.

Converting an entry to a sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part separately: if e = 0 the sample is 0. Otherwise k = e − 132. For
k ≥ 0 the sample is m·2^k, and for k < 0 it is floor((m + 2^(−k−1)) / 2^(−k))
(round half up), which is 0 for −k ≥ 21. The result saturates to
[−32768, 32767].

Fixed-point parameters to entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``entry_from_uint(n, f)`` turns a non-negative integer n that stands for n·2⁻ᶠ
into a real entry: for n = 0 the entry is zero. Otherwise b is the bit length
of n, m = n·2^(19−b) if b ≤ 19 and floor(n / 2^(b−19)) if b > 19, and
e = 128 + b − f.

The multiply-accumulate sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every arithmetic step in a lane is one sum of 1 to 15 terms,

   S = Σ ± opA · opB

where each term has its own flags: ``conj_a`` and ``conj_b`` conjugate an
operand, ``neg`` negates the product and ``dbl`` doubles it. A sum is computed
exactly as follows.

1. Term exponent: a term is live when both operands are nonzero. Its exponent is
   et = ea + eb + dbl (a 10-bit integer).
2. Sum exponent: E is the largest et over the live terms. A sum with no live
   term gives the zero entry and skips the rest.
3. Product: with sa = −1 if ``conj_a`` (else +1) and sb likewise,
   pr = ar·br − (sa·ai)·(sb·bi) and pi = ar·(sb·bi) + (sa·ai)·br, from the 20-bit
   mantissas, exactly. If ``neg`` both are negated. They fit in 41 bits.
4. Alignment: each part is shifted right arithmetically (floor) by
   min(E − et, 43). Dead terms add 0.
5. Accumulation: Sr and Si are the exact sums of the aligned parts, in 44 bits
   (15 terms of at most 2³⁹ cannot overflow).
6. Post-processing flags of the sum, in this order: ``real`` sets Si = 0.
   ``clamp`` replaces the sum with zero if Sr < 0. Then the sum is normalized.
7. Normalization: if Sr = Si = 0 the result is the zero entry. Otherwise n is the
   smaller of the two parts' redundant sign bit counts in 44 bits, each part
   becomes floor((S·2ⁿ + 2²³) / 2²⁴), saturated to [−2¹⁹, 2¹⁹ − 1], and
   e = E − 123 − n. If e ≥ 256 it is set to 255 (mantissas kept). If e ≤ 0 the
   result is the zero entry.

Because every aligned term is truncated on its own before the exact integer sum,
the result does not depend on the order in which the terms are added. The
hardware and the model may add terms in any order.

Per-sum status flags are taken from the normalized result: ``pos`` records
whether mr > 0, and ``diag`` records an invalid diagonal when mr ≤ 0. Their
use is described below.

Note that the sum exponent is the maximum over all terms of the sum, so the
exponents of every term must be known before the first term is aligned. The
lane therefore scans the exponents of a sum's operands before it issues the
sum's first product (see Exponent scan).

Reciprocal
~~~~~~~~~~

``recip(d)`` of a real entry d = (e, mr): if e = 0 or mr ≤ 0 the result is
zero. Otherwise mr is in [2¹⁸, 2¹⁹) and q = floor(2³⁷ / mr). If q < 2¹⁹ the
result is (mr = q, e = 257 − e), and for q = 2¹⁹ (mr = 2¹⁸) it is
(mr = 2¹⁸, e = 258 − e). The exponent saturates at 255. mi of the result is 0.
The quotient is exact, so the hardware may use any method that gives exactly q.

Parameters
~~~~~~~~~~

The SPI registers hold λ as L·2⁻¹⁶ (16 bits), μ as M·2⁻¹² (16 bits) and η as
H·2⁻¹⁶ (16 bits). When a write is taken into the core, the core computes the
derived set:

=========  ============================================================  ==============
name       definition                                                    use
=========  ============================================================  ==============
LAMBDA     entry_from_uint(L', 16), L' = L clamped to [0xC000, 0xFFF0]   speech update
BETA       entry_from_uint(65536 − L', 16)                               speech update
LINV       recip(LAMBDA)                                                 1/λ scaling
LOB        entry_from_uint(floor(L'·2²⁰ / (65536 − L')), 20)             λ/β
MU         entry_from_uint(max(M, 0x0040), 12)                           denominator
ETA        entry_from_uint(H, 16)                                        output mix
OMETA      entry_from_uint(65536 − H, 16)                                output mix
=========  ============================================================  ==============

The legal range of λ is 0.75 to 0.99976 and the floor of μ is 1/64. Values
outside are clamped when the set is derived, never stored back in the register.
The reset values are L = 0xFD71 (λ ≈ 0.99), M = 0x1000 (μ = 1) and H = 0x2000
(η = 0.125), so the chip filters sensibly before any SPI write.

Constants
~~~~~~~~~

ONE (1.0), FOUR (4.0), the reset value of P, P0 = 2¹⁶·I (diagonal entries
e = 145, mr = 0x40000), and the ceiling exponent CEIL_E = 161 (a diagonal of P
at 2³² or more).

Guards and bounds
~~~~~~~~~~~~~~~~~

- xᴴg is clamped at zero (``clamp`` on its sum), so the Sherman-Morrison
  denominator λ/β + xᴴg is at least λ/β, which is at least 3.
- w is zero whenever t ≤ 0 (``pos`` on the sum of t, and a guarded
  reciprocal that returns zero when ``pos`` is clear), so the Wiener
  denominator μ + t is at least μ ≥ 1/64 whenever it is used.
- P has a ceiling per microphone. Microphone i is at the ceiling when the
  exponent of the loaded diagonal P_ii is at least CEIL_E. Entry (i, j) is then
  scaled by 1/λ only when neither microphone i nor j is at the ceiling, and by 1
  otherwise. Microphones that still carry signal keep forgetting, and the
  entry-wise scaling matrix is a sum of positive semidefinite rank-one matrices,
  so P stays positive definite (Schur product theorem).
- If any updated diagonal of P is not positive (``diag``), that bin's P is
  written back as P0 and its output takes w = 0. This is a coarse recovery from
  rounding that has made P indefinite. The bin relearns its noise within about
  1/β noise frames, instead of staying muted.
- Exponents saturate at 255 and flush to zero at 0.

Per-bin programs
~~~~~~~~~~~~~~~~

A bin is computed as the following sums, in dependency order. ``P[b]`` and
``R[b]`` are the entries of bank b (b = 0 to 9 numbers the upper triangle row by
row: (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3)).
Pm(i,k) is P[b(i,k)] for i ≤ k and conj(P[b(k,i)]) for i > k. Ry_k0 is
conj(R[b(0,k)]).

Noise bin:

1. G_i = Σ_k Pm(i,k)·X_k, for i = 0..3 (4 terms each)
2. Q = Σ_i conj(X_i)·G_i, ``real``, ``clamp``
3. D = Q·ONE + LOB·ONE, ``real``
4. GL_i = LINV·G_i
5. RI = recip(D)
6. H_i = RI·G_i and HL_i = RI·GL_i
7. for each bank b = (i, j): P[b] = S_ij·P[b] − K_ij·conj(G_j), where S_ij is
   LINV and K_ij is HL_i when neither i nor j is at the ceiling, and S_ij is ONE
   and K_ij is H_i otherwise. Diagonals are ``real`` and ``diag``.
8. P is written back, as P0 if any ``diag`` failed

Speech bin:

1. B_i = BETA·X_i
2. for each bank b = (i, j): R[b] = LAMBDA·R[b] + B_i·conj(X_j). Diagonals are
   ``real``.
3. Ry is written back

Both, after the update:

1. V_i = Σ_k Pm(i,k)·Ry_k0 for i = 0..3, with a fifth term −ONE·ONE on V_0
2. T4 = Σ over diagonal banks P[b]·R[b] + Σ over off-diagonal banks
   ``dbl`` P[b]·conj(R[b]) − FOUR·ONE, ``real``, ``pos``
3. VX = Σ_i conj(V_i)·X_i
4. DEN = T4·ONE + MU·ONE, ``real``
5. SX = OMETA·VX
6. RD = recip(DEN), forced to zero when ``pos`` of T4 is clear or a ``diag``
   of this bin failed
7. Y = RD·SX + ETA·X_0, converted to two output samples

T4 uses tr(P·Ry) = Σ_i P_ii·Ry_ii + 2·Σ_(i<k) Re(P_ik·conj(Ry_ik)), which holds
for Hermitian P and Ry and needs 10 products instead of 16. The output uses
wᴴx = (1/(μ + t))·vᴴx, because μ + t is real, so w itself is never formed.

A noise bin is 91 products and a speech bin 61. The model (``model/``) holds
these programs as data. The same data generates the lane's microcode, so the
two cannot drift apart.

Reset values
~~~~~~~~~~~~

P = P0 and Ry = 0 in every bin. The initialization pass writes them after
reset, after a soft reset and after memory BIST. With Ry = 0 the trace term is
−4, so w = 0 and y = η·x₀ until speech has been seen.

Architecture
------------

Data flow
~~~~~~~~~

The receive FIFO crosses each link word into ``core_clk``. The frame writer
packs the words into the frame SRAM and keeps the 128 flags of a frame in one of
two flag sets. The sequencer deals bins round-robin to the lanes as soon as
their inputs are written. A lane carries its bin end to end: it loads x from the
frame SRAM and all 20 entries of the bin from the ten banks, runs the bin's
program, writes the updated matrix back, and hands y to the mixer, which
converts it to samples and writes it into the result SRAM. When all 128 results
of a frame are written, the transmitter sends them as one burst.

A frame parity bit travels with each bin and selects its flag set and its
parameter set, because frame n+1 arrives while frame n is still in process.

Units
~~~~~

The first estimates below are for two lanes and total about 33,000 cells. The
last column gives the cells of each module in the module statistics of the
synthesis report of the frozen RTL at one lane (commit 4fe9e03, run int-2), with
the cells that wrap each SRAM. The planned size is now 81,000 logic cells at one
lane, the figure that sign-off holds synthesis to.

=================  =========================================================  ============  ===========
module             contents                                                   cells (est.)  synthesized
=================  =========================================================  ============  ===========
mwf_link_rx        input registers, receive FIFO, frame writer, flag sets,    1,200         3,071
                   ``rx_ready`` control, frame SRAM port
mwf_sequencer      slot counter, bin dispatch, frame grant, control state,    1,500         303
                   initialization pass
mwf_bank_port      address, data and read registers at one bank, BIST data    10 x 300      10 x 410
                   and compare
mwf_cmac_lane      working store, exponent scan, multiply-accumulate,         LANES x       1 x 54,024
                   normalizer, microcode                                      10,000
mwf_reciprocal     exact reciprocal, shared by the lanes                      2,500         5,887
mwf_mixer          entry-to-sample conversion, result SRAM write port,        1,200         1,697
                   frame completion
mwf_link_tx        result SRAM read, burst control, output registers on       700           569
                   ``core_div2_clk``
mwf_spi_regs       SPI slave, registers, handshake, derived parameters,       900           4,404
                   two shadow sets
mwf_mbist          March C- controller for all twelve SRAMs                   1,800         225
mwf_clock_reset    divider, clock muxes, reset synchronizers, test control    300           36
=================  =========================================================  ============  ===========

Synthesis gives 92,243 cells in all. Leaving out about 11,200 buffers, the 65
pads and the twelve SRAMs, sign-off counts 80,945 logic cells. The difference
from the estimate is the lane. Its working store is 32,011 cells on its own:
58 entries of 48 bits shared by three bins in flight, two registered write
ports (results and frame loads), three 48-bit read ports built as one-hot
multiplexers and four 8-bit exponent read ports. The microcode ROM is decoded
to logic twice, once for the running program word and once for the load fields
that start the next bin (2,792 cells together). The multiply-accumulate takes
5,533 cells and the normalizer 2,106. The derived parameters and
their two shadow sets put the SPI registers at 4,404 cells. One lane meets the
throughput (96 cycles a bin), so LANES = 1 is the setting nearest the estimate.

Memories
~~~~~~~~

All SRAMs are IHP's ``RM_IHPSG13_1P_*_c2_bm_bist`` single-port macros behind
wrappers in ``rtl/lib``. A_DLY is tied to 1. Whole words are always written, so
A_BM and A_BIST_BM are tied high.

==============  ========  =====================================================
SRAM            size      contents
==============  ========  =====================================================
bank 0 to 9     256x48    entry b of P (address bit 7 = 0) and Ry (bit 7 = 1),
                          bits 6:0 are the bin
frame SRAM      256x64    one input frame, address 2k + j holds microphones 2j
                          and 2j+1 of bin k as {re(2j), im(2j), re(2j+1),
                          im(2j+1)}, 16 bits each from bit 63 down
result SRAM     256x32    two result frames, address {parity, bin} holds
                          {re, im} of y, re in bits 31:16
==============  ========  =====================================================

The SRAMs need about 1.06 ns of hold on A_DIN and 0.89 ns on A_ADDR at the slow
corner, and have negative setup. Every SRAM input is therefore launched from a
register clocked on the falling edge of ``core_clk``, placed beside the macro.
Hold is then met by half a period (3.7 ns) and the signal still has the other
half of the cycle to reach the pins. SRAM read access is about 5.3 ns at the slow
corner, so every read is captured in a rising-edge register beside the macro with
no logic between.

Bank access timing
~~~~~~~~~~~~~~~~~~

Cycles are counted from the rising edge that starts them. A lane that requests
a read of bank b in cycle c registers the request at the end of c. The bank
port selects it among the lanes and registers it at the end of c+1, beside the
bank, so the long route from the spine has a whole cycle. The SRAM wrapper's
falling-edge register takes it in the middle of c+2, the SRAM is clocked at the
end of c+2, its read register captures the data at the end of c+3, and the lane
registers it on arrival at the end of c+4 (the working store timing is under
Pipeline timing).
A write requested in cycle c, with its data read from the working store in c,
reaches the SRAM at the end of c+2 as well. We say that the access occupies the
bank in cycle c+2. Every bank serves at most one access a cycle, and the static
schedule guarantees that.

Frame SRAM reads for x follow the same timing. The frame writer writes only in
cycles that no lane reads, holding its word in a one-word buffer.

Lanes and the static schedule
-----------------------------

Each lane does one complex multiply-accumulate a cycle. A noise bin's chain of
dependent sums (G, Q, D, reciprocal, H, P update, V and T4, DEN, reciprocal,
Y) is about 176 cycles long with the exponent scan, far longer than 96, so a
lane interleaves bins: it starts a bin every 96 cycles, and every bin runs for
exactly 288 cycles (its program's steps 0 to 287). In each 96-cycle period the
lane runs steps 0 to 95 of the bin that started in it (the young bin), steps 96
to 191 of the bin that started one period earlier (the middle bin) and steps 192
to 287 of the one before (the old bin). Each bin has its own context: working
store, flags, bin number, parity and type.

The plan first had two bins in flight and 192 steps. The schedule check showed
that this cannot work for two noise bins in a row: the multiplier is busy for 91
of the 96 cycles of a period, and the V and T4 sums of the older bin fall on
the cycles that the G and Q sums of the younger bin need, whatever their order.
A third context gives the schedule room to place the blocks apart.

The bin period is therefore 96/LANES cycles whatever the lane count, and lane l
starts its periods at slot 96·l/LANES of a global 96-slot counter. All lanes run
the same two programs, so the reciprocal unit, the banks and the frame SRAM see
a fixed pattern of requests.

Microcode
~~~~~~~~~

Each program (noise and speech) is a table of 288 microwords generated from the
program data by ``model/mwf_schedule.py`` into ``rtl/mwf_lane_program.v``. In
each cycle the lane reads the young bin's word at its step t, the middle bin's at
t+96 and the old bin's at t+192, and the scheduler has made sure that the three
words never use the same resource. The lane fetches the words one step ahead
into registers, and forms the physical store addresses a step ahead too, which
keeps the program ROMs and the address adder out of the operand fetch. The ROMs
themselves register their outputs and are addressed a cycle before the fetch,
so the fetch cycle holds only the merge of the three words, the rotation adder
and the decode of the read selects. The young
bin's type is known only from its dispatch in step 0, so step 0 holds nothing
but the first frame load and is the same in both programs; the checker holds
the programs to that. A microword has these fields, each of which can be idle:

==========  =========================================================================
field       action
==========  =========================================================================
scan        read the exponents of up to two terms' operands (four exponent read
            ports), add them with ``dbl``, keep the context's running maximum and a
            live flag, and at the last word of the sum push E into the context's
            exponent queue
mac         read one term's operands (ports A and B), with flags conj_a, conj_b, neg,
            dbl, first and last of the sum, destination, and the sum's
            post-processing flags (real, clamp, diag, pos, out)
load        request a bank read (bank, P or Ry) or a frame SRAM read (word 0 or 1);
            the data lands in the working store register the word names
store       read a P or Ry entry (port C) and write it to its bank
recip       read an operand (port C), send it to the reciprocal unit, and give the
            result a destination and the guard flag
==========  =========================================================================

Operand addresses are 7 bits: 0 to N−1 are logical working store registers and
64 to 73 select a constant or a parameter of the context's parity set (ONE, FOUR,
LAMBDA, BETA, LINV, LOB, MU, ETA, OMETA, and SCALE, which is LINV or ONE by the
ceiling flags of the term's entry). A ``pick`` flag with an entry number selects
between the two registers of an even-odd pair by the same ceiling flags (H_i or
HL_i). Loads carry their destination (``load_dst``) and stores their source
(``store_src``).

The working store is one file of N = 58 entries per lane, shared by the three
bins in flight. A bin's logical register r is the physical entry
(r + base) mod N, where base grows by the stride S = 2 every period and is fixed
for a bin when it is dispatched. The scheduler allocates the logical registers
so that no two values that are live at the same time, in any of the three bins
and for any mix of programs, share a physical entry, and its checker proves
that by running ten bins in a row. Fifty-eight is the largest number of values
live at once. The first version held three private stores of 40 entries, which
synthesis showed to be about 67,000 cells a lane (see ``runs/``).

N and S are even and a frame load's pair starts at an even logical register,
so the second value of a pair always lands in an odd physical entry. The store
relies on that: its load port has one data register for even entries and one
for odd entries. Both write ports are registered. In the cycle a result or a
load reaches the store, the value and a one-hot enable of its physical entry
are registered, and the entry takes the value at the end of the next cycle.
The enable is formed with the base the context holds in that cycle, which it
takes at the end of step 0, so no write can fall before step 2. The wide read
ports (A, B and C) register a one-hot select of the entry a cycle ahead and
read through an AND-OR tree, and the four exponent ports keep a binary entry
number.

Pipeline timing
~~~~~~~~~~~~~~~

All figures are in lane steps from the step that issues the field. The
scheduler uses exactly these numbers and the RTL must match them.

=========================  =====  =================================================
event                      steps  meaning
=========================  =====  =================================================
sum result readable        +8     after the sum's last term issued; flags too
sum result write           +7     the working store write cycle
reciprocal result write    +12    the working store write cycle
y to the mixer             +7     after the last term of Y
scan to first term         +1     the scan's last step is before the first term
load write                 +6     the working store write cycle of a load
load readable              +7     bank or frame data in the working store
ceiling flag readable      +6     after the load of a diagonal of P
bank or frame SRAM cycle   +2     of a load or a store
reciprocal result          +13    readable by any port
=========================  =====  =================================================

A load's data is registered in the lane in the cycle it arrives (+4), before
the frame conversion, and is converted and sent to the store in the next cycle,
where the ceiling flag is set as well. Sum and reciprocal results reach the
store a step before their write cycle (+6 and +11), and a sum's pos and diag
flags are registered there too and set in the write cycle.

The multiply-accumulate pipeline is: operand registers, two multiplier stages,
exponent subtract and alignment, the 44-bit accumulate and select, leading-sign
count, then shift and round into the store's write register. The accumulate stage is only the add and
the select between start and continue, so the one-cycle loop holds no shifter.

Exponent scan
~~~~~~~~~~~~~

The sum exponent is the maximum over all terms (see Numbers), so the lane scans
each sum's operand exponents before its first term is aligned. The scan has its
own four exponent read ports and takes two terms a step, ahead of the
multiplier. It adds half the sum's length to a dependent sum's wait but costs no
multiplier cycles. Each context keeps its own running maximum and a two-deep
exponent queue, and scans its sums in the order they issue. One term a step
would have kept the scan busy for 91 of the 96 steps of a period, as busy as the
multiplier, and the two could not be scheduled together.

Resources the scheduler checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per lane, with the young word at t, the middle word at t+96 and the old word at
t+192, for every mix of program types: one scan word (two terms), one mac, one load, one port C read, and one working
store write (sum results and reciprocal results share it) a cycle. Across lanes,
for LANES = 1, 2 and 3 with lane offsets of 96·l/LANES: one access a cycle on
each bank, one frame SRAM read a cycle, and one reciprocal request a cycle. A
bin's every read and working store write falls within its steps 0 to 287, so a
context is free when the next bin takes it. ``model/mwf_schedule.py`` checks
all of these and reports the bin period. ``doc/schedule.rst`` lists the two
programs step by step and the cross-lane occupancy for each lane count; it is
generated by the same script.

Reciprocal unit
~~~~~~~~~~~~~~~

One unit serves both divisions of every bin of every lane. It accepts one
operand a cycle, returns the exact quotient of the Reciprocal section after a
fixed latency, and tags nothing: a lane takes the result in the step that its
schedule gives. Requests from different lanes never fall in the same cycle.

Sequencer
~~~~~~~~~

The sequencer keeps the 96-slot counter. At the start of lane l's period it
dispatches the next bin to that lane if the bin's two frame SRAM words are
written, and otherwise leaves the young context empty for that period. Bins are
dispatched in order, frame after frame. The bin's flag selects the noise or the
speech program.

The frame grant. The frame SRAM holds one frame, so the next frame may only
start when its words can never overtake the lanes' reads of the current one. The
sequencer grants the next frame once bin K of the current frame is dispatched,
with K = 128 − ⌈256/(96/LANES)⌉ (125, 122 and 120 for one, two and three lanes).
The link writes a bin in 16 core cycles and a lane reads one every 96/LANES, so
from bin K on the reads stay ahead, and the grant is early enough that the next
frame's first bins are written before the lanes need them. Derivation:

- reads stay ahead: frame n's bin k (k > K) is read within 12 cycles of its
  dispatch at (k − K)·96/LANES after the grant, and frame n+1's bin k cannot be
  written before 16·(k + 2) cycles after it.
- no bubble: frame n+1's bin j is needed at (128 − K + j)·96/LANES after the
  grant. It is written at about 50 + 16·j cycles (link start, FIFO, flags),
  which is earlier for every j at every lane count.

The grant also needs the writer idle, the result half of the next frame's parity
not being sent, and the control state in normal operation.

Control state
~~~~~~~~~~~~~

=========  ====================================================================
state      behaviour
=========  ====================================================================
init       the initialization pass writes P0 and Ry = 0 into every bin of every
           bank (256 cycles), then the state becomes run
run        bins are dispatched and frames granted
stop       on a memory BIST request: no further grant, the receive side lowers
           ``rx_ready`` and closes (see the interface specification), a frame
           already started completes, every dispatched bin completes, and a
           result burst in progress or pending completes
bist       memory BIST runs on all twelve SRAMs; frame parity, flags, writer and
           result state are cleared; then init
=========  ====================================================================

Link receiver
~~~~~~~~~~~~~

``rx_data`` and ``rx_sof`` are captured on the rising edge of ``rx_clk`` in
registers beside their pads. The receive FIFO is eight words of 17 bits with
Gray-coded pointers crossing through two-flop synchronizers. The frame writer
counts words from ``rx_sof``: words 0 to 7 are flags, then each bin's eight
words make two frame SRAM words. Between frames ``rx_data`` is ignored. A
``rx_sof`` that is not admitted is dropped with the words after it and sets the
overrun status.

``rx_ready`` is a register clocked by ``rx_clk``. It is high while a frame grant
is pending (a grant toggle from the core, synchronized into ``rx_clk``, differs
from the toggle that the last accepted ``rx_sof`` left) and no stop is requested.
It falls on the ``rx_clk`` edge that takes ``rx_sof``, and on a stop request. The
receive side keeps accepting ``rx_sof`` for four ``rx_clk`` cycles after it
lowers ``rx_ready`` on a stop (the host's reaction window), then reports the link
closed to the core. On closing it discards a grant that is still pending, since
the sequencer forgets its own grant when BIST ends. It discards at the closing
edge and at the edge after it, because a grant toggled in the core cycle in
which the stop is requested crosses on its own synchronizer bit and can arrive
one ``rx_clk`` edge after the stop. If the closed report does not reach the core within 256 core
cycles (``rx_clk`` stopped), the core forces ``rx_ready`` low through a gate at
the pad and treats the link as closed. The force is released only once the
receive side has reported closed, so the host never sees a stale high level when
it restarts ``rx_clk``. A reset clears ``rx_ready`` asynchronously.

Link transmitter
~~~~~~~~~~~~~~~~

``core_div2_clk`` comes from a divider register on ``core_clk``. The output
registers for ``tx_data`` and ``tx_sof`` are clocked by it, and ``tx_clk`` is
``core_div2_clk`` forwarded through its output pad, so data and clock leave
together and the host samples on the next rising edge of ``tx_clk``. The burst
logic runs on ``core_clk`` and reads one result SRAM word every four core
cycles. A burst is 256 words (real then imaginary of bins 0 to 127), ``tx_sof``
high on the first.

SPI registers
~~~~~~~~~~~~~

The SPI shift register and the registers run on ``spi_sclk``. A write toggles a
request bit, which the core synchronizes. On a change the core takes the held
register values (they cannot change for at least 25 ``spi_sclk`` cycles, which
is far longer than the synchronizer), derives the parameter set with a
sequential divider in about 60 cycles, and then updates its written set in one
cycle. At the start of each frame (the core cycle in which the frame writer takes
the word with ``rx_sof``) the written set is copied into the shadow set of that
frame's parity. A write whose derived set is not complete by then takes effect on
the next frame. Status bits cross into ``spi_sclk`` through two-flop
synchronizers during the transaction, and the BIST fail mask is read only when
the synchronized BIST done bit says it is stable.

Memory BIST
~~~~~~~~~~~

The controller runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) at speed on
all twelve SRAMs at once through their BIST ports, 10 × 256 operations, about
19 µs. It broadcasts the address, the operation and two bits (the data value to
write and the value to expect). Each SRAM's wrapper builds its data word from
these bits and compares its own read register, and the twelve sticky fail bits
form the BIST result (the generator-and-compare structure of "Proposal of an
Oscillation Test Circuit Configuration for Lower Cost", section 2.1).

Output mixer
~~~~~~~~~~~~

The mixer takes Y from each lane (at most one a cycle), converts it to two
samples, and writes it into the result SRAM at {parity, bin}. The transmitter's
reads have priority, and a held write goes in the next free cycle, which is at
most two cycles later. The mixer counts the results of each parity and tells the
transmitter when a frame is complete.

Clocking and reset
------------------

=================  ==================  ===========  ============  =============
clock              source              func, bist   shift         capture
=================  ==================  ===========  ============  =============
``core_clk``       pad ``clk``         7.3982 ns    40 ns         7.3982 ns
``rx_clk``         pad ``rx_clk``      14.7964 ns   ``clk``       ``clk``
``spi_clk``        pad ``spi_sclk``    100 ns       ``clk``       ``clk``
``core_div2_clk``  divider             14.7964 ns   bypassed      bypassed
``tx_clk``         output pad          14.7964 ns   none          none
=================  ==================  ===========  ============  =============

``rx_clk`` and ``spi_clk`` are asynchronous to ``core_clk`` and to each other.
``core_div2_clk`` and ``tx_clk`` are related to ``core_clk`` by phase, so paths
between them are timed, without synchronizers. In ``test_mode`` every register
runs on ``clk`` through the clock muxes, the divider is bypassed, and every
reset comes straight from ``rst_n``, except the divider's own: the divider
register is held in reset by ``test_mode``, since nothing uses it there. With
its reset from ``rst_n`` it counted as a register on the ``rst_n`` port path
in shift, and its clock pin, the root of the ``core_div2_clk`` tree, lay
2.369 ns from the mean arrival against the sign-off window of 1.2 ns (release
run rel-1). Held in test mode, its ``div2_phase`` output is low there, so the
transmitter starts no burst in the test modes.

Clock trees
~~~~~~~~~~~

Every clock reaches its registers through a built tree from its pad, and each
tree holds these limits at the slow and at the fast corner unless a corner is
named.

=========================  ==========================================  ==========================
item                       pins                                        limit
=========================  ==========================================  ==========================
``core_clk`` insertion     latest arrival at a leaf of ``core_clk``    3.5 ns
                           or ``core_div2_clk``, from the ``clk`` pad
``core_clk`` skew          latest less earliest arrival over the       0.6 ns
                           same leaves
fanout                     every driver in every clock tree            8
clock-pin slew             every register and SRAM clock pin, at the   150 ps
                           typical corner
port register window       clock arrival of a register on a port       3% of the period or 0.5 ns,
                           path against the mean arrival of its clock  whichever is larger
=========================  ==========================================  ==========================

The skew and insertion figures count exactly these leaves:

- the clock pin of every register on ``core_clk``, on either edge,
- the clock pin of every clock gate on ``core_clk``,
- both clock pins of every SRAM (``A_CLK`` and ``A_BIST_CLK``),
- the clock pin of every register on ``core_div2_clk``.

A falling-edge register (the SRAM input registers) counts from the falling edge
of ``clk``, so its figure includes the pad's fall, which is about 0.8 ns slower
than its rise at the slow corner with the 0.5 ns board edge. A ``core_div2_clk``
register counts from the ``clk`` pad through the divider register, its buffer,
the test mux and the ``core_div2_clk`` tree. The divider register's own clock
pin is the root of that tree and is not a leaf. The tree stage clocks the
divider early by the delay of its own tree, on estimated wires. Those read the
long ``core_div2_clk`` wires to the east pads slower than extraction does, so
the ECO puts one delay cell in front of the divider's clock pin, chosen on the
extracted arrivals, to bring the ``core_div2_clk`` registers back to the
``core_clk`` mean (int-4 had them 0.32 ns early). The falling-edge branch
scales less between the corners than the rising one (release run rel-1: its
leaves 0.144 ns ahead of the rising mean at slow and 0.150 ns behind it at
fast), so the ECO also weighs one cell in front of the falling root
(``core_clk_fall_root``) and puts in the one that gives the smallest skew over
all these leaves at the worse of the slow and fast corners, or none, without
taking the falling leaves past 3.45 ns. Before that, the few falling branches
whose inverters hang one stage higher in the tree than the rest get a cell of
their own. Arrivals are the late ones with
the 5% derate. For example, a ``core_clk`` register at 3.2 ns, an SRAM
input register at 3.4 ns after the falling edge and a ``tx_data`` register at
3.0 ns after the rising edge give an insertion of 3.4 ns and a skew of 0.4 ns.

The ``rx_ready`` register is clocked from the root of the ``rx_clk`` tree,
because its output path has 5.2 ns from the ``rx_clk`` pin (the 9.6 ns output
budget in a 14.7964 ns period) for the pad in, the register, the force gate and
the 16 mA pad into 5 pF. It is the only register clocked apart for pin timing,
and the sign-off configuration lists it with that reason. The register, the
force gate, the force register and the ``rx_clk`` test-mode mux are placed beside
the ``rx_ready`` pad, just above the frame SRAM, and the rest of the ``rx_clk``
tree hangs behind one buffer next to the mux, so the mux drives two short loads.
At the slow corner with the 5% derate the pad alone takes 3.58 ns of the 4.75 ns
left after the clock uncertainty, and the pad in, the mux, the register, the
gate and the pad's driver take about 1.35 ns (run int-4 at the tree stage).
The force gate is built at placement as a NAND of the register and the
inverted force bit followed by an inverter that drives the pad, in place of
the synthesized NOR and its buffer, which takes about 0.2 ns off the path
(a what-if on run int-4's layout). Each register's other loads sit behind a
buffer of their own.

Resets
~~~~~~

``rst_n`` asserts asynchronously in every domain and releases through a
two-flop synchronizer in each running domain (``core_clk``, ``rx_clk``,
``core_div2_clk``). The SPI domain is reset directly by ``rst_n``, because
``spi_sclk`` does not run between transactions; ``spi_cs_n`` must be high when
``rst_n`` is released.

The soft reset is a level from the SPI control register. It enters a two-flop
synchronizer on ``clk``, whose output asserts the core and receive domains'
reset synchronizers, and the transmit domain's once a burst in progress has
ended. Because the core's clear then starts at a ``clk`` edge, the transmitter,
which still runs the burst, ignores the mixer's writes and completions and the
result clear from that same edge on. Otherwise it could take a write whose
address and data are half cleared, since the clear reaches the mixer's
registers at different times, and put it into the half that the burst reads.

The release takes the register's level itself, which falls at edge 25 of the
write, into the core and receive reset synchronizers. The core then leaves
reset two ``clk`` edges after edge 25, while a BIST request written in the
same write needs the two edges of the write handshake's synchronizer and one
more to become a pulse, so the sequencer samples it at least one cycle after
the release. If the release took the
synchronized level instead, it would pass four flops and arrive after the
request, and a write of CTRL = 0x0002 during a soft reset would lose its BIST.
The soft reset is held for at least 5 µs, so the register's level and its
synchronized copy never change close together.
The soft reset leaves the SPI registers, the core half of the SPI handshake,
the written and shadow parameter sets and the clock divider alone.

=============  =============================================================  =========
reset          what it must clear                                             minimum
=============  =============================================================  =========
``rst_n``      every register; the release synchronizers of all domains       100 ns,
                                                                              with
                                                                              ``clk``
                                                                              running
soft reset     core and receive domains, then the transmitter after the end   5 µs
               of a burst (at most 512 core cycles) and its synchronizer
=============  =============================================================  =========

While any logic behind a port is in reset or initialising, ``rx_ready`` is low
and no result frame starts.

Latency
-------

With back-to-back frames the sequencer is the bottleneck, and frame n+1's last
bin is dispatched (255 − K) bin periods after the grant of frame n+1. Its result
is written about 250 cycles later (y leaves the lane at step 245 of its program,
see ``doc/schedule.rst``) and the burst takes 512 cycles, while its last input
word arrived about 2,100 cycles after the grant. At one lane this gives about
(130·96 + 250 + 512 − 2,100)·7.4 ns ≈ 82 µs from a frame's last input
word to its last output word, against the budget of 120 µs. Two and three lanes
are faster.

Floorplan
---------

The floorplan and its derived sizes are in ``doc/floorplan.rst``.
