Verification
============

The reference model in ``model/`` computes every output word of the chip from
its inputs, bit for bit. ``model/gen_cases.py`` writes the testbench's input
streams and expected outputs into ``tests/cases/``, and the top-level testbench
``mwf_chip_tb`` plays a stream at the pads and compares every word that comes
out. The testbench was written from the specification and the interface
specification alone.

Case files
----------

A bench run ``+test=NAME`` reads ``tests/cases/NAME_stim.hex`` and
``tests/cases/NAME_expect.hex`` with ``$readmemh``. Both hold one 32-bit word a
line.

The stimulus is a list of commands, played in order. Bits 31:28 give the
command:

====  ==================================================================
code  command
====  ==================================================================
0     end of stimulus: wait for every expected word, then finish
1     link word: bit 16 is ``rx_sof``, bits 15:0 the word. Before a word
      with ``rx_sof`` the bench waits until it samples ``rx_ready`` high.
      Words of a frame go out on consecutive ``rx_clk`` edges
2     SPI write: bits 22:16 address, bits 15:0 data. The transaction starts
      at once and runs beside the link; commands after it go on at once,
      and the next SPI command waits for it to end
3     SPI read: bits 22:16 address, bits 15:0 the expected data; the
      stimulus waits for the read and compares it
4     idle: bits 23:0 ``rx_clk`` cycles with nothing sent
5     drain: wait until every expected result frame of the frames sent so
      far has been received
6     wait for the next expected result frame's ``tx_sof``
====  ==================================================================

The expected file holds the result words in order, bit 16 being ``tx_sof`` and
bits 15:0 the word, 256 lines a result frame. Outside a result frame
``tx_sof`` and ``tx_data`` must be 0.

Rules the generator keeps, so that every outcome is fixed:

- A parameter write placed among a frame's words (after its flag words) takes
  effect on the next frame. A write placed between frames is followed by an
  idle of at least 300 ``rx_clk`` cycles before the next frame.
- A BIST request (a write of CTRL with bit 1 set) placed among the words of
  frame n, or after it, lets frame n and every earlier frame complete. The
  matrices are then reset and the next frame has parity 0.
- A soft reset is asserted only after a drain, or after a command 6 (mid-burst).
  A frame sent while the soft reset is asserted is dropped and has no expected
  result.
