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
