ECO timing against sign-off (timing-correlation)
================================================

Sign-off read the final layout of int-2 with core_clk setup at −0.515 ns on
124 lane-store endpoints (func, bist and capture at the slow corner), while the
ECO stage, which repairs the routed database, had read the same paths as met.
This run found why the two timers disagreed, made the ECO time exactly what
sign-off times, and then let the ECO repair every class that sign-off listed
on a copy of the routed database of int-2.

Diagnosis
---------

The worst path runs from ``result_enable[13]`` through a ``buf_1``
(``fanout40163``) and a ``nor2_2`` (``_52150_``) that drive the one-hot write
enable across the store. Sign-off's own report::

     8  253.8023    1.2987    1.0863    3.8169 v .../u_store/fanout40163/X (sg13g2_buf_1)
     4  398.8892    2.6087    2.3860    6.2029 ^ .../u_store/_52150_/Y (sg13g2_nor2_2)
                                       -0.5155   slack (VIOLATED)

The same path was timed with one input changed at a time, on the final
layout unless stated:

=====================================================  ===========
view                                                   slack (ns)
=====================================================  ===========
sign-off session, sign-off's slow SPEF                 −0.5155
the same, with the SPEF's capacitance unit at 1.0      +0.0976
flow's view (6_1_fill.sdc, slow and fast loaded)       +0.0974
flow's view, SPEF scaled as sign-off's                 −0.5157
ECO's timer on the routed database (5_route)           +0.0772
=====================================================  ===========

Sign-off extracts with the flow's own rules file, which is nominal, and takes
max RC at the slow corner and min RC at the fast one as that capacitance
times 1.12 and 0.88, through the SPEF's ``*C_UNIT`` line. The resistances and
capacitances it extracts are the flow's, value for value: the via resistances
that sign-off sets (20 Ω for Via1 to Via4, where the database holds 2 Ω from
the platform's ``setRC.tcl``) do not change OpenRCX's output. The 12% of
capacitance is worth 0.613 ns on this path, since its weak drivers see 250 to
500 fF: the ``buf_1`` stage grows by 0.121 ns, the ``nor2_2`` by 0.251 ns,
the two ``buf_2`` stages by 0.156 ns, and the launch clock by 0.069 ns more
than the capture clock. The ECO's own edits and reroute moved the path by
only 0.020 ns. Derates agree (the flow's SDC reads ``derates.tcl`` through
``func.sdc``, 5% early and late), and so do the uncertainty (0.22 ns), CRPR
(0.087 ns) and the library setup time; two corners against one changed this
path by 0.2 ps, and the fast-corner hold of −0.0418 ns at ``rx_data[12]``
matched sign-off's exactly once the SPEF was scaled.

Three more differences kept the flow from seeing the rest of sign-off's list:

* The flow reads ``flow.sdc`` alone. Shift and capture were never timed, and
  ``flow.sdc`` cuts the hold of ``rst_n`` and of the chain inputs on
  ``rx_data``, so the shift hold of −2.04 ns and the ``rst_n`` removal of
  −1.56 ns at the reset synchronizers' first stages had no repair.
* With two corners in one SDC mode, ``func.sdc`` reads setup −1.196 ns and
  hold −3.331 ns at ``tx_data``: the forwarded clock's latency mixes the
  corners. The flow hides this with its false path to ``tx_data``; sign-off,
  one corner at a time, has no such miss.
* The flow counted 106 slew and 109 capacitance misses at nominal
  capacitance (sign-off 186 and 162), and 317 fanout misses with the antenna
  diodes as loads (sign-off 2, the ``rx_clk`` and ``spi_clk`` tree roots).

Fix
---

``flow/eco_extract.tcl`` extracts the routed database as sign-off does and
writes one SPEF for each corner (``5_route_slow.spef`` with the capacitance
unit at 1.12, ``typ`` at 1.0, ``fast`` at 0.88). ``flow/eco_scenes.tcl``
loads the slow, typical and fast Liberty of every cell, pad and SRAM and
reads ``func.sdc``, ``shift.sdc`` and ``capture.sdc`` with ``SIGNOFF_MODE``
set, each into a mode of its own for each corner (nine scenes), with
propagated clocks, on-chip variation and recovery, removal and clock-gating
checks on. One mode for each scene keeps the generated clocks' latency to
one corner, as in sign-off. ``bist.sdc`` reads ``func.sdc`` unchanged and gets
no scenes of its own. The ECO's reports (``eco_before.rpt``,
``eco_repaired_N.rpt``, ``eco_routed.rpt`` and, after a new extraction of
6_1_fill, ``eco_final.rpt`` from ``flow/eco_check.tcl``) give each scene's
worst setup and hold with the failing endpoints, and the slew, capacitance
and fanout misses of each corner counted as sign-off counts them (no pad's
board-side pin, no antenna diode in a fanout).

On sign-off's own inputs (the final layout and SPEF of the whole sign-off
run of int-2), the ECO's report gives sign-off's figures in every scene, and
the ECO's extraction of that layout is the same as sign-off's, value for
value::

    [INFO FLW-0980] signoff_inputs func_slow      setup  -0.5155 ns    125 ends failing  .../u_store/g_entry[13].value[22]$_DFFE_PP_/D
    [INFO FLW-0980] signoff_inputs shift_slow     hold   -2.0410 ns    180 ends failing  .../u_store/g_entry[19].value[13]$_DFFE_PP_/SCD
    [INFO FLW-0980] signoff_inputs capture_slow   hold   -1.5641 ns    175 ends failing  .../u_div2_reset/sync_stage1$_DFF_PN0_/RESET_B
    [INFO FLW-0981] signoff_inputs func_slow      max_slew         186 pins over  ...

==============  ==========================  ==========================
scene           setup, ECO / sign-off (ns)  hold, ECO / sign-off (ns)
==============  ==========================  ==========================
func slow       −0.5155 / −0.5155           +0.2138 / +0.2138
func typ        +1.2666 / +1.2666           +0.0592 / +0.0592
func fast       +1.9663 / +1.9663           −0.0418 / −0.0418
shift slow      +0.9810 / +0.9810           −2.0410 / −2.0410
shift typ       +1.8949 / +1.8949           −1.3891 / −1.3891
shift fast      +2.4194 / +2.4194           −1.0098 / −1.0098
capture slow    −0.5155 / −0.5155           −1.5641 / −1.5641
capture typ     +1.2666 / +1.2666           −1.0685 / −1.0685
capture fast    +1.9663 / +1.9663           −0.7892 / −0.7892
==============  ==========================  ==========================

The pins over their limits agree as well: 186 slew, 162 capacitance and 2
fanout at the slow corner, 4, 90 and 2 at the typical one, 2, 34 and 2 at the
fast one. The failing endpoints add up to sign-off's items (shift slow: 23
hold and 157 removal).

The new ECO
-----------

In each round, on the routed database with its fillers out and its cells
locked:

1. The ``rx_clk`` and ``spi_clk`` roots (32 and 16 loads) are split into
   copies of the root buffer on the same input, with 8 loads each.
2. The antenna diodes leave their nets, ``repair_design`` runs at 20% slew
   and capacitance margins without ``sg13g2_buf_1``, and the diodes go back
   to the net of the gate beside them.
3. A ``buf_8`` goes after each driver still over a slew or capacitance limit
   at any corner, and a ``buf_4`` beside each SRAM input whose edge is too
   slow (its Steiner estimates read shorter wires than the extraction).
4. ``repair_timing`` mends setup, then hold and removal, then setup again,
   all over the nine scenes at once, so that a hold
   buffer for a test mode is refused where it would cost setup in another.
5. Antenna diodes at a ratio margin of 30%, legalization, and a new global
   and detailed route of every changed net.

A second round repeats all of it when the new wires and diodes left a miss or
an antenna, and routes only if it changed something (``ECO_ROUNDS`` sets the
number of rounds, two by default). ``ECO_DRY_RUN=1`` stops after the first
repair, with the reports written. The Makefile's ``do-eco`` then extracts
6_1_fill and runs ``flow/eco_check.tcl``.

Trial on int-2
--------------

A copy of int-2's routed database went through the new ECO at three threads:
85 minutes for ``flow/eco.tcl`` (two rounds, each with a detailed route of
about 40 minutes, half a minute for each extraction and four for
``flow/eco_check.tcl``). The first round added 273 buffers in
``repair_design`` (none of them ``buf_1``), 16 SRAM-pin and 38 driver
buffers, the hold buffers and 667 diodes, and rerouted 4,989 nets; the second
added 365 diodes on 174 nets. The ECO's own view before routing, and after
it with the changed nets estimated, was clean but for the ``rx_ready`` pad
(−0.214 ns). ``flow/eco_check.tcl`` on the new extraction of 6_1_fill::

    [INFO FLW-0980] final func_slow      setup  -0.4702 ns      7 ends failing  rx_ready
    [INFO FLW-0980] final capture_slow   setup  -0.1578 ns      6 ends failing  u_core/g_lane[0].u_lane/bank_write_data[30]$_DFF_PN0_/D
    [INFO FLW-0980] final shift_fast     hold   -0.0985 ns     16 ends failing  u_core/u_spi/u_status_sync/sync_stage1[3]$_DFF_PN0_/RESET_B
    [INFO ANT-0002] Found 101 net violations.

=================================  ===============  ===============  ===============
item                               int-2 sign-off   ECO, routed      ECO result,
                                   (old ECO)        (its own view)   extracted
=================================  ===============  ===============  ===============
setup func slow (ns)               −0.5155 (124)    −0.214 (1)       −0.470 (7)
setup capture slow (ns)            −0.5155 (124)    +0.055           −0.158 (6)
setup shift slow (ns)              +0.981           +0.207           +0.331
hold/removal func fast (ns)        −0.0418 (1)      +0.107           +0.102
hold/removal shift slow (ns)       −2.041 (180)     +0.337           +0.097
hold/removal shift fast (ns)       −1.010 (675)     +0.050           −0.099 (16)
hold/removal capture slow (ns)     −1.564 (175)     +0.354           +0.097
hold/removal capture fast (ns)     −0.789 (669)     +0.050           −0.099 (16)
hold/removal shift, capture typ    −1.389, −1.069   +0.154, +0.158   −0.020 (2)
slew / cap / fanout, slow          186 / 162 / 2    0 / 0 / 0        5 / 6 / 0
slew / cap / fanout, typical       4 / 90 / 2       0 / 0 / 0        0 / 2 / 0
slew / cap / fanout, fast          2 / 34 / 2       0 / 0 / 0        0 / 0 / 0
antenna nets (OpenROAD's check)    18               101              101
=================================  ===============  ===============  ===============

Every class that sign-off listed is repaired at its cause in the ECO's view,
but the routed result gives some of it back. The nets the ECO changes carry
Steiner estimates until the next extraction, and the detailed routes reroute
far more than those nets (27,000 to 30,000 violations in their first
iteration), so setup lost 0.26 ns at ``rx_ready`` and 0.21 ns at the lane's
bank write data, and the ``rst_n`` removal at ``u_status_sync`` lost 0.15 ns. The antenna repair does
not converge: diodes placed on the old wires of nets that are then rerouted
leave new breaks, 232 nets before the ECO, 174 after its first route and 101
after the second, where int-2's own ECO left 18.

Unchecked
---------

No sign-off run was made on the trial's layout, which was not finished to a
GDS; its figures above are the ECO's extraction and report, which agree with
sign-off's on sign-off's inputs. ``bist`` was not timed apart, since its SDC
is ``func.sdc``. The run was stopped once by ``GRT-0232`` in
``repair_antennas`` (three iterations at a 30% margin), which led to one
iteration at 20% with ``-allow_congestion``. The run ended with a Tcl error
after ``write_db``, since the script was edited while it ran, so the SDC copy
was made by hand and ``global_connect`` and the placement check of that run
are unchecked. The ``rx_ready`` output (pad-bound) was not worked on.

``flow/eco_ports.tcl`` (the ``rx_ready`` path moved to the pad) came into the
ECO after the trial. A dry run with it on the same copy stopped first on a
locked cell (ODB-0359); ``flow/eco_ports.tcl`` now frees the cells it moves.
Past that, the setup pass after the hold repair found 188 new setup misses and
removed an ``rst_n`` hold buffer, so that the ECO's own view kept the removal
at ``u_spi/u_status_sync`` at −1.033 ns (40 ends) and ``rx_ready`` at
−0.593 ns. With that pass kept from removing buffers (``-skip_buffer_removal``) the
removal read −0.537 ns (17 ends) before routing. That change was tried only in
this dry run and is not in the ECO; the interaction is not resolved.
