Lane synthesis
==============

We synthesized mwf_cmac_lane (three contexts, with the generated microcode) and
mwf_reciprocal on their own, to see early whether the multiply-accumulate path
and the reciprocal fit the 7.3982 ns clock at the slow corner (1.08 V, 125 C).
The run is Yosys with Booth multipliers and Han-Carlson carry trees, one ABC
pass with a delay target of 7000 ps, then OpenROAD buffering and sizing without
placement, and an OpenSTA report with 0.22 ns uncertainty, zero input and output
delay and ideal clocks::

    REPAIR_TIMING=0 tests/unit/lane/synth.sh mwf_reciprocal
    REPAIR_TIMING=0 tests/unit/lane/synth.sh mwf_cmac_lane

Results
-------

==============  ============  ============  ==============  ========  ===========
unit            cells, Yosys  cells, sized  area (um2)      flops     worst slack
==============  ============  ============  ==============  ========  ===========
mwf_reciprocal  4,002         4,022         67,100          672       +1.192 ns
mwf_cmac_lane   51,991        52,387        797,700         7,291     -1.743 ns
==============  ============  ============  ==============  ========  ===========

The lane misses by 1.74 ns, with 5,506 failing endpoints before placement. The
worst groups of endpoints are::

    -1.743   40  u_mac.op_a             operand fetch, port A
    -1.686    8  u_mac.exponent_a
    -1.466   40  u_mac.op_b             operand fetch, port B
    -1.252 2793  u_store.entries        normalizer result into the working store
    -1.174    7  u_mac.p_real           second multiplier stage
    -0.975    3  sum_real               accumulate
    -0.712   48  bank_write_data        port C
    -0.666    3  u_scan.word1_a         scan exponent fetch

The worst path starts at the step counter, goes through the young program's
ROM, the merge of the three microwords, the pick increment and the address
decode into the 120-entry read multiplexer, and ends at the operand register::

    0.376  step_count[4]/Q
    3.345  after the program ROM (fanout 21)
    6.485  decode of the entry select (fanout 15)
    7.945  entry select line (fanout 48, not yet buffered)
    8.716  u_mac.op_a D, required 6.973, slack -1.743

The sizing step left the fanout-48 select lines unbuffered, which costs about
1 ns here, so placement will recover part of this. The operand fetch is still
the structural risk. It holds the ROM, the merge and a 120:1 multiplexer in one
cycle because the young bin's first word depends on start_speech, which arrives
with period_start. The fix we propose is to fetch the microwords one step ahead
into registers. That needs the step-0 word to be the same for both programs
(today both start with frame load 0) and a lane step counter that is already
aligned at the first period after reset.

Changes made
------------

=================================================  ==========  ==========
change, with the endpoints it was aimed at         before      after
=================================================  ==========  ==========
reciprocal, one radix-4 digit a stage              -2.419 ns   +1.192 ns
``synth -noabc``, accumulate of the first lane     -1.217 ns   +0.041 ns
carry-save multiplier, second multiplier stage     -1.550 ns   -1.174 ns
one accumulator for all contexts, accumulate       -1.409 ns   -0.975 ns
=================================================  ==========  ==========

The reciprocal's first version had two digits in one stage, and its before
figure is unsized. The first lane had two contexts and was sized to zero margin,
and the multiplier's before figure also comes from it. The first digit of the
reciprocal is now formed straight from mr, so every stage holds one digit. The
products leave stage one in carry-save form, and stage two applies the conj and
neg signs while it adds them. The terms of a sum issue on consecutive steps, so
one accumulator serves all three contexts and its loop has no context select.

The internal ABC pass of ``synth`` maps for area first, and the later delay pass
kept its ripple carry chains, so the 44-bit accumulate took 45 gate levels. We
now run ``synth -noabc`` and only the delay-targeted pass.

Microwords and store addresses one step ahead
---------------------------------------------

With the shared rotating store the lane missed by 3.93 ns after sizing only.
The worst paths ran from the step counter through the three program ROMs, the
merge of their fields, the context base and the modulo-56 adder of the store,
the address decode and the 56:1 read multiplexers of ports A, B, C and the four
scan exponent ports into the operand registers.

The lane now fetches the three words of step t + 1 in step t, merges them and
registers the merged word. The store takes its read addresses in the same
cycle, adds the context base modulo 56 and registers the physical entry, so in
the step itself only the decode and the read multiplexer are left before the
operand register. The pick is resolved ahead as well, from the next state of
the ceiling flags, so a flag set by a load still takes effect from load + 5.
The young bin's type is known only from its period start. Its step-0 word is
therefore never fetched, and the lane adds the step-0 load in the period start
cycle from a constant copy of the ROM. The schedule checker now requires step 0
to be the same word in both programs and to hold nothing but a load. No bin
reads the store in step 0, and the address of its step-1 read is formed in
step 0 with the base that the context takes in that cycle. The timing table of
the specification is unchanged, and the lane unit tests and the top-level
testbench pass on the same bins as before.

Both flows were run as in the Results section, once with sizing only and once
with ``REPAIR_TIMING=0``::

    tests/unit/lane/synth.sh mwf_cmac_lane
    REPAIR_TIMING=0 tests/unit/lane/synth.sh mwf_cmac_lane

=======================  ============  ============  ===========  ======  ===========
run                      cells, Yosys  cells, sized  area (um2)   flops   worst slack
=======================  ============  ============  ===========  ======  ===========
before, sizing only      41,264        41,881        583,089      4,259   -3.932 ns
after, sizing only       41,852        42,555        587,869      4,380   -3.541 ns
before, setup repair     41,264        42,743        583,089      4,259   -2.435 ns
after, setup repair      41,852        42,603        587,869      4,380   -0.110 ns
=======================  ============  ============  ===========  ======  ===========

The area column is Yosys's, before buffering. After sizing only, the worst
endpoints are now the scan entry registers, at the end of the fetch path::

    -3.541   u_store.scan0_a_entry   step counter, ROM, merge, pick, base, modulo adder
    -2.214   u_mac.exponent_b        mac_parity net, fanout 337, not buffered
    -2.187   u_mac.op_b              the same net
    -1.789   u_store.entries         result write address and decode

These figures are dominated by nets that sizing alone leaves unbuffered (the
fetch path has nets of fanout 57 and 32 at 1.3 ns each). With setup repair the
microcode and operand paths close, and what is left is near zero::

    -0.110   sum_imag                44-bit accumulate
    -0.008   u_store.entries         result write address and decode

The total negative slack fell from -3,269 ns to -0.155 ns. Moving the start
select of the accumulate behind its adder was tried and dropped, because the
repair then left the result write path at -1.33 ns with two unbuffered nets of
fanout 44 and 38, so the result is within the noise of the repair heuristics.

Not checked here: placement, wire parasitics and hold. The result write path
(result select, context base, modulo adder and write decode into every entry)
was not pipelined. It is the next structural risk, and its physical address can
be formed a cycle early from the normalizer's tag and the reciprocal pipeline.

Not checked
-----------

No placement or wire parasitics, and the inputs have no delay, so the paths from
bank_read_data, frame_read_data, recip_result and period_start are not budgeted.
Hold was not looked at (ideal clocks). OpenROAD stopped sizing before it had
repaired every violation, so the lane figure is pessimistic where it left high
fanout nets and optimistic where wires are missing. The lane is five times the
10,000 cells of the Units table in the specification. Most of it is the working
store (three contexts of 40 entries of 48 bits, with a hold multiplexer on every
bit because the library has no enable flop) and its seven read ports.
