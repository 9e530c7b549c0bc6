Lane timing at placement
========================

The placed chip of run place-fetch missed ``core_clk`` by 1.89 ns (TNS −713 ns),
and almost every violating path ended in the lane. Sorted by start and end
register, the biggest group was the working store write: the frame SRAM's read
register in the south-west corner, the sample conversion (leading-sign count
and shift) and the store's write multiplexer into 58 × 48 entry bits, all in
one cycle. The bank read select, the reciprocal result, the normalizer result
and the load context took the same route into the entries. The other groups
were ``period_start``, whose fanout reached the rotation base select of every
read address, and the binary 56:1 read multiplexers of ports A, B and C.

Changes
-------

We made these changes, each aimed at one group:

- The store registers both write ports. In the cycle a result or a load
  reaches it, the value and a one-hot enable of the physical entry are
  registered, and the entry takes the value a cycle later. A pair starts at an
  even entry (N and S are even, and the checker now requires both and an even
  pair register), so the load port needs one data register for even entries
  and one for odd ones.
- Loads are registered where they arrive (c+4), the frame word before its
  conversion, and the bank word through a one-hot bank select registered a
  cycle earlier. The ceiling flag is taken from that register in c+5.
- The lane registers ``period_start`` and ``start_*`` on arrival, so it runs one
  cycle behind the sequencer's slot. The step counter, the young context,
  ``new_period``, the wrap flag and the per-role valid and type are registers
  formed from the incoming pulse a cycle ahead. The sequencer is unchanged.
- Ports A, B and C register a one-hot select and read through AND-OR trees.
- The program ROMs register their outputs (generated module
  ``mwf_lane_word``) and are addressed with the next-state step and type, a
  pure retiming of the fetch.
- A sum's pos and diag flags are registered beside its value and set a cycle
  later, which takes the normalizer's sign test off the context flag paths.

The pipeline timing figures of the specification changed with them: sum
result write +7 and readable +8 (flags too), load write +6 and readable +7,
ceiling flag +6 (new), reciprocal write +12 and readable +13. Values live
longer, so the store grew from 56 to 58 entries, and the last step of both
programs moved from 230 to 238 (y at 245 instead of 237, still inside 288). The
latency figure of the testbench did not move (82.684 µs).

Lane alone
----------

``tests/unit/lane/synth.sh mwf_cmac_lane``, with and without
``REPAIR_TIMING=0`` (run lane-synth-2, build/lane2/final and finals against
build/lane2/before and befores)::

    wns max 0.000
    tns max 0.000
    cells after repair: 41787

=======================  ===========  ===========
figure                   before       lane-synth-2
=======================  ===========  ===========
WNS, sizing only         −3.541 ns    −1.019 ns
WNS, setup repair        −0.110 ns    0.000 ns
TNS, setup repair        −0.155 ns    0.000 ns
cells, Yosys             41,852       41,463
cells, sized             42,603       41,787
area, Yosys (µm²)        587,869      616,610
flip-flops               4,380        5,308
=======================  ===========  ===========

The 928 new flip-flops are the ROM output registers, the two write stages, the
one-hot read selects, the load register and two more entries. The cell count
went down, because the AND-OR read trees are smaller than the binary
multiplexers they replace.

Chip at placement
-----------------

``make place FLOW_VARIANT=lane2`` and ``make check-placed FLOW_VARIANT=lane2``
(run place-lane2, slow corner, placement parasitics, ideal clocks, scan flops
inserted by the flow). The RTL outside the lane was that of the work tree at
the time, with other uncommitted changes in it. place-fetch had no scan flops,
so its figures are easier by about 0.18 ns on every path.

=================================  ===========  ===========  ===========  ===========
figure                             place-fetch  try 1        try 2        place-lane2
=================================  ===========  ===========  ===========  ===========
WNS core_clk                       −1.89 ns     −1.65 ns     −0.77 ns     −0.52 ns
TNS, all clocks                    −713 ns      −206 ns      −45 ns       −31 ns
=================================  ===========  ===========  ===========  ===========

Try 1 had the write stages, the one-hot read selects and the period start
register. Every write path was gone, and the worst left was the read select
decode behind the program ROM (port C −1.65 ns, B −1.31, A −0.81, the exponent
ports about −0.5) and the sign test into the context flags (−0.58 ns). Try 2
registered the ROM outputs and the flags; its worst path ran from the step
counter through the wrap compare, the role contexts and the rotation adder into
the port C select (−0.77 ns). place-lane2 adds the wrap register and the
one-hot bank select.

From ``scripts/check_placed.tcl`` on place-lane2::

    INFO setup_core_clk               -0.515 ns
    INFO setup_rx_clk                 -0.014 ns
    INFO setup_tx_clk                 -0.060 ns
    tns max -31.47

Only 63 ``core_clk`` endpoints still fail: the 58 bits of the port B select at
−0.52 ns and five bits of the port C select at −0.05 ns. Their path starts at
the wrap register, selects the role contexts of the next word, merges them with
the word's enables, and runs through the rotation base select, the modulo
adder and the decode. Of its 7.34 ns, 1.10 ns is one XNOR of the adder
(sg13g2_xnor2_1) driving 0.107 pF across the store, which ``repair_timing``
would upsize. The logic fix is to register the three role contexts and valids
of the next word a cycle ahead, as was done for the wrap flag. That change was
not made here. The bar of −0.15 ns at placement is not reached, and the
bar of −0.37 ns with scan in is missed by 0.15 ns.

Next-word contexts registered
-----------------------------

The three contexts and valids of the words fetched for the next step are now
registers, loaded a cycle ahead from the terms that load the wrap flag, the
young context and the role valids (nine flip-flops). Synthesis gave 92,243
cells against 92,214. The port B and C select paths left the list, and at
placement (run place-lane3) the worst path became the port C select register
driving its read tree through a chain of weak buffers (−0.639 ns)::

    c_select[5]/Q  sg13g2_sdfrbpq_1  0.280 pF  1.766 ns slew  1.342
    place37834/X   sg13g2_buf_1      0.137 pF  0.870 ns slew  1.443
    ...
    recip_operand[24]/D                                       -0.639 slack

The other misses over 0.37 ns were of the same kind (a one-drive flop or gate
on a net of 0.1 to 0.3 pF), on the port A selects, the bank write data and the
accumulator's shift. The stock placement stage repairs only slew and
capacitance, so ``flow/place_repair.tcl`` now runs ``repair_timing -setup``
with ideal clocks after that repair and before legalization. On place-lane3 it
resized 14 cells and added 7 buffers in 12 seconds.

=======================  ===========  ==================
figure                   place-lane3  place-lane3 repair
=======================  ===========  ==================
WNS core_clk             −0.639 ns    +0.044 ns
WNS rx_clk               +0.224 ns    +0.219 ns
WNS tx_clk               −0.012 ns    +0.117 ns
TNS, all clocks          −19.34 ns    −0.20 ns
=======================  ===========  ==================

Not checked
-----------

Hold and clock skew were not looked at (ideal clocks), and ``repair_timing``
was not run, so several remaining paths are unsized high-fanout nets rather than
logic depth. The one-cycle lag of the lanes behind the sequencer was checked by
the testbench but not against the frame grant derivation of the specification,
whose 12-cycle read figure still holds with the extra cycle. The core with two
and three lanes elaborates in Verilator without errors, and the schedule
checker covers one, two and three lanes, but only one lane was simulated.
