Power virus: scan capture power and drop
========================================

The virus ranking (see *Verification*, "Power virus ranking") puts one scan
capture cycle first, well ahead of every frame window. The bench cannot apply
a capture pattern, and sign-off's power check runs the bench's ``test=virus``,
so we measure the capture cycle ourselves and run our own static drop at 1.25
times its power in its place. Both are estimates from a zero-delay simulation
and stand in for sign-off's power and ir checks on this pattern, not for the
checks themselves.

How it is measured
------------------

``make capture-power`` runs ``scripts/capture_power.py`` on ``FINAL_ODB`` and
``FINAL_SPEF``. The netlist is the one the flow wrote beside the database, or
else one written from the database without its physical-only cells
(``scripts/capture_power_netlist.tcl``). It is flattened and built in
Verilator as the ranking does, every candidate of
``scripts/virus_rank_candidates.txt`` is ranked again on this netlist, and the
top-ranked window and the ``test=workload`` window are dumped to VCD. Since
``read_vcd`` matches variables to cell pins only, and the flat simulation
traces nets, the VCD is rewritten with one variable for each pin and port of
every net, and its last time stamp is set to the window's end.
``scripts/capture_power.tcl`` then reads the slow corner's Liberty (1.08 V,
125 °C), the routed database and its SPEF, reads the VCD and reports power.

=================  ===========================================================
window             chosen as
=================  ===========================================================
capture            one functional period (7.3982 ns) from 0.5 ns before the
                   capture edge, after three periods in scan mode with every
                   register at a random value (the candidate's seed), under
                   ``constraints/capture.sdc``
workload           2 µs from 5 µs after the third frame's ``rx_sof``, under
                   ``constraints/func.sdc``
=================  ===========================================================

Standard-cell power is the total less the Macro (SRAM) and Pad groups of
``report_power``, as the requirement counts it. OpenSTA gives clock-network
pins their clock's activity rather than the VCD's, which is the simulated rate
of ``clk`` in both windows. Every driver inside the core has parasitics, and
the pins left without activity (0.4%) are the pads' bond-side pins, unused
SRAM outputs and a few tie outputs.

``make ir-capture`` scales the virus window's activity by
k = (1.25 P − leakage) / (P − leakage), on every annotated pin and on the
clock periods, so that the standard cells take 1.25 times the window's power P.
It then runs ``scripts/ir_maps.py`` per rail from the twelve pad sources of
``[power]`` in ``signoff/mwf_chip.toml``. SRAMs and pads are scaled alike and
their current is in the drop too. ``IR_AT_RING=1`` moves the sources onto the
ring where a database has no pad stubs.

Results
-------

Two databases. ``int`` is the routed database of the integrated run
(``int/5_route.odb``, 10,321 scan flops, stitched, pad stubs in) with the SPEF
that the ECO step extracted from the same database. Its ECO stopped on a
detailed placement check (``DPL-0033``), so there is no ``6_final.odb`` yet.
``route`` is ``route_eco/5_route.odb`` with ``5_route.spef``, which has no scan
flops and no pad stubs.

====================  ==================  ==================  ========
run                   virus window        workload window     ratio
====================  ==================  ==================  ========
capture-power-int     capture_4 164.0 mW  114.8 mW            1.43
capture-power-route   capture_3 140.0 mW  122.7 mW            1.14
capture-power-int2    capture_4 163.5 mW  114.6 mW            1.43
====================  ==================  ==================  ========

The required ratio is 1.3. The clock tree takes the same power in both windows
(72.7 mW on ``int``, 64.0 mW on ``route``). On ``int`` the capture cycle adds
26 mW in the flip-flops and 22 mW in the logic over the workload. The SRAMs
(33.6 mW) and pads (35.4 mW) are apart. The ranking on the routed netlists puts
``capture_4`` first on ``int`` (9,077.5 weighted toggles per ns against 2,467.0
for ``workload``) and ``capture_3`` first on ``route`` (6,778.6 against
2,395.6). Note that the routed netlist spreads fanout over buffers, so these
figures are lower than the ranking's on the synthesized netlist.

Drop at 1.25 times the virus's power, slow corner:

=================  ==============  ===================  ==================
run                standard cells  VDD                  VSS
=================  ==============  ===================  ==================
ir-capture-int     204.7 mW        22.93 mV (2.12%)     14.56 mV (1.35%)
ir-capture-route   175.3 mW        16.78 mV (1.55%)     9.40 mV (0.87%)
ir-capture-int2    203.6 mW        24.20 mV (2.24%)     11.88 mV (1.10%)
=================  ==============  ===================  ==================

The limit is 21.6 mV on each rail, so VDD misses by 1.3 mV on ``int``, with the
sources at the pads. ``ir-capture-route`` had its sources moved onto the ring
and leaves out the stubs' own drop. The worst VDD drop on ``int`` sits at
``clkbuf_9_434__f_u_pad_clk_buffered_regs`` (2,046, 2,309 µm), a large clock
buffer on a row between straps in the north-east. Most of the die stays under
half of that. The worst VSS drop is at 791, 1,656 µm in lane 0's store. The
analysis counts 291 mW in all (SRAMs and pads included).

On the final layout of int-3b the ranking (``make capture-power``) again puts
``capture_4`` first, at 9,076.5 weighted toggles per ns against 2,460.0 for
``workload``, but its power and the drop were not measured: four drivers of
the dead clone of the ``core_div2_clk`` mux stay without parasitics (see
``runs/integrated_third.rst``), and the script stops on them rather than leave
them out. The figures of the aligned method are those of int-2 in
``runs/ir_correlation.rst``: VDD 7.32 mV (0.68%) and VSS 8.19 mV (0.76%) at
1.25 times the capture virus, where the rows above read the database's
resistances, ten times the kit's on Metal1.

``capture-power-int2`` and ``ir-capture-int2`` ran on the final layout of run
int-2 (``int2_eco/6_final.odb`` with its SPEF and netlist). The ranking again
puts ``capture_4`` first (9,056.5 weighted toggles per ns against 2,463.5 for
``workload``), and its standard-cell power is 1.43 times the workload's. The
VDD drop at 1.25 times that power is 24.20 mV, worst at
``clkbuf_9_510__f_u_pad_clk_buffered_regs`` (2,046, 2,332 µm), again a large
clock buffer in the rows beside the north-east SRAM. The rest of the die stays
under about 12 mV, so the miss is one local spot on the Metal1 rails between
straps, not the grid as a whole. The maps ``runs/ir_capture_vdd.png`` and
``runs/ir_capture_vss.png`` are those of ir-capture-int2, the maps after
routing; ``runs/ir_before_*.png`` are the base grid's. The lines of
ir-capture-int were::

    INFO ir_capture    capture_4 activity scaled by 1.2501 to 205.0 mW of standard cells, sources at the pads
    FAIL ir_capture_vdd  22.93 mV (2.12%) at 204.7 mW of standard cells, at most 21.6 mV
    PASS ir_capture_vss  14.56 mV (1.35%) at 204.7 mW of standard cells, at most 21.6 mV

Estimates and what was not checked
----------------------------------

- The simulation has no delays, so the logic's glitches are not counted. The
  capture power is low by that share, which is largest in a capture cycle.
- The capture state is random rather than a shifted ATPG pattern, and the
  capture pulse comes at the functional period, as ``constraints/capture.sdc``
  times it. A tester capture at the shift rate would take less.
- ``int`` is the routed database before its ECO, with the ECO's extraction.
  Neither figure comes from a ``6_final.odb``, and the drop run uses
  ``constraints/func.sdc`` with ``test_mode`` set to 1 on top.
- The bench's ``test=virus`` still takes no more than the workload in
  sign-off's own power check (ratio 1.00), which these runs do not change.

Commands, with logs under ``build/ownchecks/``:

.. code-block:: sh

   make capture-power FINAL_ODB=<db> FINAL_SPEF=<spef>
   make ir-capture FINAL_ODB=<db> FINAL_SPEF=<spef> [IR_AT_RING=1]

``make test-own-checks`` runs both on their broken inputs: a candidate list
without a capture window (``tests/checks/bad_capture_candidates.txt``), where
the workload ranks first and the ratio is 1.00, and a VDD source in the die
corner (``tests/checks/bad_ir_sources.toml``).
