ECO with electrical and antenna repair (eco-electrical)
=======================================================

The ECO stage of run int-1 repairs setup and hold on the routed database, and
sign-off then listed 181 slew and 168 capacitance misses and 15 nets over the
antenna ratio. This run tried a longer ECO on a copy of the routed database of
int-1, with the constraints of d993501. Its scripts were not committed, since
the result was worse than int-1.

What the ECO did, in order: the spi_clk root split in two (16 loads against a
fanout limit of 8), antenna repair on the routed wires, ``repair_design`` at 20%
slew and capacitance margins, a ``sg13g2_buf_4`` at the driver of every SRAM
output over 51 fF and of every net still over a limit, timing repair, an
incremental global route capped at five overflow passes, detailed route, and up
to three rounds of ``check_antennas``, ``repair_antennas`` and detailed route.
It took 93 minutes at four threads: three detailed routes of 36.5, 27.8 and
21.2 minutes with 8,657 nets rerouted, each ending with no marker.

=====================================  ====================  ======================
sign-off item (func, slow corner)      int-1                 eco-electrical
=====================================  ====================  ======================
antenna nets                           15 (worst 331/200)    0
pins over their slew limit             181 (3.37 ns)         387 (3.90 ns)
pins over their capacitance limit      168 (801 fF)          110 (610 fF)
fanout misses                          1 (spi_clk root)      65 (up to 12)
``rx_ready`` output                    −0.345 ns             −0.341 ns
setup, paths not ending on SCD         met                   −4.47 ns, 678 ends
=====================================  ====================  ======================

``repair_design`` counts the antenna diodes as loads. It found 227 to 291 fanout
misses and added about 650 buffers, many of them ``sg13g2_buf_1``. The antenna
rounds after it then put about 350 more diodes on the rerouted nets of those
buffers, and nothing repaired the design after the last round. The new setup
misses run from the store's port C select (``c_select[47]``) to the bank write
data and the reciprocal operand, through those buffers. The ECO's own timer,
with the extracted wires of the first route, read −0.19 ns, so the damage came
with the later rounds.

The next try should keep ``sg13g2_buf_1`` out of ``repair_design``, and repeat
the electrical and timing repair once after the antenna loop, which costs
another detailed route of 20 to 35 minutes. The difference between sign-off's
single fanout miss on int-1 and the ECO timer's 227 was not explained.
