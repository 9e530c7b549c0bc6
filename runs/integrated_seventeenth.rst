Run int-17
==========

int-17 is the first layout with the supply stubs in fingers and the antenna
diodes at the SRAM and pad pins (45b419a), built from the RTL in one run:
``make signoff NUM_CORES=12 ECO_PASSES=3`` on a clean clone of 45b419a, from
15:11 to 20:32, when ``make`` ended on the failed sign-off run. Synthesis and the floorplan were run first on the same clone
(14:31 to 14:38), and the placement three times while the diode step was
mended; the last placement is the one the run continued from, with the
committed files. The ECO was given three passes, as in int-15; the
Makefile's default is four.

Cause and fix
-------------

Slit rule. The kit's extra rules allow no TopMetal1 or TopMetal2 wider than
30 µm in both directions without slits (Slt.c). The stubs from the supply
pads to the core ring were one rectangle each, 65 µm wide on a VDD pad
(TopMetal2) and up to 70 µm on a VSS pad (TopMetal1), and 80 to 90 µm long.
The extra rules were left out of sign-off (``extra_rules = false``), so no
run showed it. ``flow/pad_stubs.tcl`` now draws each stub as a 25 µm head
over the pad's bus and fingers under 20 µm wide, 6 µm apart, from the head to
the ring. The kit's I/O cells were read from the kit's GDS: with a stub of
the old shape over the pad's own bus, sizing by −15 µm and +15 µm (the deck's
test) leaves the stub; with the new one it leaves nothing, on both pad types.
Sign-off now runs the extra rules (``[decks] extra_rules = true``).

On the merged GDS of this run, two cuts of the die across the pad rings and
the stubs (y 130 to 400 µm and 2,533 to 2,803 µm, the full width), run
through the kit's ``sg13g2_maximal.drc`` with KLayout, give no Slt marker of
any kind. Their other markers lie on the cut lines, where the cut leaves
shapes open, or inside the kit's corner and pad cells:

=============  =====================================================
cut            markers
=============  =====================================================
south          2,320, of them 12 more than 3 µm inside the cut: NW.e,
               M1.c1 and M4.c1 at (47, 148) µm, in the corner cell
north          1,617, none more than 3 µm inside the cut
=============  =====================================================

Antennas at the blocks. The LEF antenna models of the SRAMs and pad cells
leave out the wire and gates inside them, and a block's driver joins a net
only at the block's pin. ``flow/block_diodes.tcl`` puts a diode beside each
signal input of an SRAM or pad cell and beside each gate that their outputs
drive, before detailed placement. On this placement it placed 3,249 diodes;
28 clock network pins were left to the clock tree and one diode went on a net
that the flow keeps from the repair. Detailed placement moved cells by 2.9 µm
on average and 147.3 µm at most. Measured from each diode to the nearest pin
that it protects, the median is 9.7 µm, 90% lie within 42.3 µm (the SRAM
halo is 20 µm) and the farthest is 226 µm (pad pins). All 3,249 are in the
final layout, beside 1,958 that the router's and the ECO's antenna repairs
put in.

``make check-antenna-gds`` runs the kit's antenna deck, edited to count a
driver or diode only from the metal that joins it, on the final GDS. It
flags six gates on three nets of the working store, none at an SRAM or pad:

==============================================  ==========  ============
gate                                            ratio       first layer
==============================================  ==========  ============
``u_store/_42447_`` A2 (``sg13g2_o21ai_1``),    200.5       Metal4
net ``_10789_``, and a second gate on it
``u_store/_34390_`` B1 (``sg13g2_a221oi_1``),   200.2       Metal4
net ``net36784``, and a second gate on it
``u_store/_39801_`` B (``sg13g2_nand2_1``),     200.0       Metal4
net ``net37507``, and a second gate on it
==============================================  ==========  ============

The limit is 200 and the deck flags a ratio of 200 or more. The ECO's last
``check_antennas``, which reads the LEF models, found no net. The ECO runs
``repair_antennas`` with its 20% margin only when that check names a net, so
nets within a few percent of the limit in the LEF's view keep no diode. The
three stand as a miss (``antenna_gds`` in ``signoff/pending``).

ECO
---

=========  =================  =============  ================
after      setup, slow        hold, fast     electrical misses
=========  =================  =============  ================
route      −1.711 ns (281)    —              —
pass 1     −0.165 ns (28)     +0.091 ns      1 slew, 1 cap
pass 2     −0.085 ns (49)     +0.091 ns      0
pass 3     −0.344 ns (39)     +0.091 ns      0
=========  =================  =============  ================

Each pass's own view ended with no timing or electrical miss, and each fresh
extraction found setup misses on the working store's select registers. The
third pass's setup repair put a chain of 24 ``sg13g2_buf_2``
(``rebuffer45110`` to ``rebuffer45132``) behind ``old_next_valid``, and the
path from there to ``a_select[53]`` misses by 0.344 ns.

A fourth pass on the third pass's database (pass-17a), run by hand on a copy
with ``NUM_CORES=4`` in place of 12 (the ``do-eco`` recipe's steps, for
information only: a run at another thread count routes differently), ends
with setup +0.084 ns at ``u_mac/op_b[46]``, hold +0.091 ns and no electrical
miss. It was not finished, streamed or signed off.

The metal patch of int-15 was left out: ``_04360_`` has no Metal2 under it
in this routing (``FLW-1102``).

Sign-off
--------

``signoff run signoff/mwf_chip.toml --record -j 8`` started at 18:46 beside
the own checks. At about 19:12 the kernel's out-of-memory handler killed it
(a Python process of 13.8 GB): beside it ran the own checks, the fourth ECO
pass of pass-17a and two KLayout runs of the kit's extra deck on the GDS cuts
above, on a machine of 48 GiB. It printed 20 groups and no verdict, and wrote
no ``runs/signoff.csv``:

- pass: lock, design, size, bench (16 of 16), placement, structure, antenna
  (1 of 1, the LEF models), coverage, crossings (21 of 21), equivalence,
  grid, parasitics, electrical (37 of 37), corners, power, exceptions,
  constrained, clocks (35 of 35), sdc; frozen and rebuilt N/A;
- slack: 78 of 81. Setup at the slow corner misses by 0.344 ns in func,
  bist and capture (39 of 11,753 endpoints in func), from ``old_next_valid``
  to ``u_store/a_select[53]``. Hold is +0.091 ns at the fast corner;
- not judged: drc, lvs, ir, routing, the gate-level bench, rtl, mutants and
  macros. Of the extra rules, run in six tiles, tiles 1, 2 and 4 had ended
  with no marker and the density deck with none; tile 0 was still running
  and was stopped at 20:40, and tiles 3 and 5 had not started.

Own checks
----------

Own checks, in the same ``make do-signoff`` (they ran to the end):

- ``antenna_gds``: FAIL, 24 markers on six gates (the table above);
- clock tree: insertion 3.305 ns slow and 1.714 ns fast, skew 0.547 ns slow
  and 0.448 ns fast; clock-path slew: no limit in the SDC (NONE);
- utilization 52.75%, TopMetal2 spacing 5.00 µm at the least, four-state
  reset (RTL and netlist) and scan enable pass, every signal wire on Metal5 or
  below (103,059 nets);
- scan shift on 16 chains and scan capture (82,640 bits, 0 failed), BIST 12
  of 12;
- power virus ``capture_4`` 144.3 mW, 1.48 times the workload's 97.8 mW; our
  IR drop at 1.25 times it, 7.25 mV on VDD and 6.55 mV on VSS
  (``ir_capture_vdd.png``, ``ir_capture_vss.png``);
- views: every view read back, the widest gap ``spi_miso`` hold at the slow
  corner, 5.059 ns on the model against 5.026 ns on the layout.
