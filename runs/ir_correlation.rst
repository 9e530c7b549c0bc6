Own IR drop against sign-off's (ir-correlation)
================================================

On the final layout of run int-2 our drop run at 1.25 times the capture virus
read 24.20 mV on VDD, while sign-off's ``ir`` check on the same layout read
4.15 mV at the power of ``test=virus``. Per milliwatt in the grid ours was 2.8
times higher (0.089 against 0.031 mV/mW). Both solve the grid with OpenROAD's
``analyze_power_grid`` at the slow corner (1.08 V Liberty, 125 °C), so the
difference had to be in the resistances, the feed and the currents. This run
finds each cause, aligns ``scripts/ir_maps.tcl`` with the method that
*Sign-off* describes, and checks the result at sign-off's own power.

Causes
------

**Layer resistances.** Our run took the resistances stored in the database.
The flow sources the platform's ``setRC.tcl``, whose ``set_layer_rc`` lines
(given without a corner) overwrite the database's layers with a fit for
signal-wire delay. The grid was therefore solved with these values:

=========  ==================  ===========  ==========
layer      database            kit (LEF)    ratio
=========  ==================  ===========  ==========
Metal1     1.367 Ω/□           0.135 Ω/□    10.1
Metal2     0.507 Ω/□           0.103 Ω/□    4.9
Metal3     0.309 Ω/□           0.103 Ω/□    3.0
Metal4     0.126 Ω/□           0.103 Ω/□    1.2
Metal5     0.137 Ω/□           0.103 Ω/□    1.3
Via1–Via4  2 Ω per cut         20 Ω         0.1
TopVia1    0.4 Ω per cut       4 Ω          0.1
TopVia2    0.22 Ω per cut      2.2 Ω        0.1
=========  ==================  ===========  ==========

The Metal1 rails at ten times their real resistance made the old hot spot,
a row of ``sg13g2_buf_16`` clock buffers between two TopMetal1 straps beside
the north-east SRAM. The analysis now sets every layer to the kit's
technology LEF before the solve and stops if a layer does not take it.

**Pads' current.** The pads' Liberty power (44 mW at 1.25 times the virus) is
mostly the switching of the 5 pF board load, which the output drivers draw
from IOVDD and IOVSS. It was put on the core grid. The pads' core supply
pins are now taken off the grid, as are the bond pads.

**Feed.** The sources went to ``analyze_power_grid`` as 10 µm squares in a
source file. That file is mapped onto the net's top layer only, so the VSS
points, which lie on TopMetal1 stubs, were fed at the nearest single
TopMetal2 node of the ring. Each net is now fed over its own wires on the
source's layer inside the pad cell that holds the point (650 to 2,502 µm²),
and the stubs from the pad cells to the ring carry their own drop.

**Current per instance.** Both take each instance's power from OpenSTA's
Liberty model and spread power over supply voltage evenly on the instance's
supply pins, so nothing changed here. At sign-off's power the 97 instances
within 25 µm of ``clkbuf_9_510`` take 0.350 mW in our run and 0.363 mW in
sign-off's power table. At 1.25 times the virus our run also runs the clocks
1.25 times faster, which is kept, since the margin is on the pattern's power
as a whole.

Corner and rail were the same in both: slow Liberty, 1.08 V, one solve per
net, the same database.

Results
-------

Each step on the same activity (``capture_4`` scaled by 1.2501 to 204.4 mW of
standard cells), in order:

==================================  =========  =========  ===============
analysis                            VDD (mV)   VSS (mV)   in the grid
==================================  =========  =========  ===============
before (ir-capture-int2)            24.20      11.88      273 mW
kit vias only                       25.37      12.82      273 mW
kit metals only                     7.30       6.84       273 mW
kit resistances                     8.01       7.81       273 mW
and pads left out                   7.39       7.11       229 mW
and fed over the pad cells          7.32       8.19       229 mW
==================================  =========  =========  ===============

The two middle rows were run only to split the resistance step. The feed
raises VSS because its stubs are narrower than those of VDD (32 to 70 µm of
TopMetal1 against 65 µm of TopMetal2) and now carry current.

At sign-off's power the ``test=workload`` window was taken, with the clocks
at their SDC period and only the data activity scaled (by 2.599) until the
standard cells took 132.3 mW, sign-off's 137.1 mW less its pads and SRAMs::

   INFO ir_capture   workload data activity scaled with the clocks held to 132.3 mW of standard cells, sources at the pads
   PASS ir_capture_vdd               4.30 mV (0.40%) at 132.7 mW of standard cells, at most 21.6 mV
   PASS ir_capture_vss               5.11 mV (0.47%) at 132.7 mW of standard cells, at most 21.6 mV

======================================  ================================  ================================
analysis at 133 mW in the grid          VDD                               VSS
======================================  ================================  ================================
sign-off ``ir`` (whole3)                4.15 mV at ``clkload321``         4.12 mV at 1,678, 1,308 µm
                                        (2,046, 2,333 µm)
ours, aligned                           4.30 mV at ``clkload321``         5.11 mV at 2,467, 1,360 µm
ours, fed over the whole stub           4.10 mV at ``clkload321``         4.37 mV at 2,467, 1,360 µm
======================================  ================================  ================================

VDD agrees within 4% at the same instance. With the feed taken over the
whole stub up to the ring (a diagnostic run, not the method), VDD reads
4.10 mV and VSS 4.37 mV, so the stubs' own drop accounts for 0.2 mV of VDD
and 0.7 mV of VSS, and we keep it. What is left (−0.05 mV on VDD, +0.25 mV on
VSS) comes from the activity, since our window has less flip-flop and more
logic power than sign-off's run (40.3 and 20.5 mW against 47.1 and
13.1 mW), and from the parasitics, which are the flow's extraction rather
than sign-off's own.

Drop at 1.25 times the capture virus
------------------------------------

With the aligned analysis (``runs/ir_correlation_vdd.png`` and
``runs/ir_correlation_vss.png``)::

   INFO ir_capture   capture_4 activity scaled by 1.2501 to 204.4 mW of standard cells, sources at the pads
   PASS ir_capture_vdd               7.32 mV (0.68%) at 203.6 mW of standard cells, at most 21.6 mV
   PASS ir_capture_vss               8.19 mV (0.76%) at 203.6 mW of standard cells, at most 21.6 mV

The grid carries 229 mW (203.6 mW of standard cells and 25.1 mW of SRAMs).
The worst VDD drop is at 1,920, 1,773 µm, in a band across the die just
south of the SRAM rows, and the worst VSS drop at 2,480, 1,550 µm. The old hot
spot at ``clkbuf_9_510`` reads 7.01 mV. The drop now grows with the distance
from the north and south pads, with no local spot, and both rails keep over
13 mV of the 21.6 mV limit, so no local straps, via arrays or spread clock
buffers are needed.

Not checked
-----------

- ``--at-ring`` was run on int-2 with one VDD and one VSS source moved off
  their stubs (7.30 and 8.00 mV) and on the broken configuration of
  ``tests/checks/bad_ir_sources.toml``, which still stops on its source in the
  die corner. No database without stubs was run.
- The placement-estimate path of ``scripts/ir_maps.py`` (no SPEF) was not run
  again.
- The check that the grid carries the standard cells and SRAMs alone was seen
  to fail only on the log of the old analysis (273 mW against 228.7 mW), not
  on a kept broken input.
- The activity at sign-off's power is our own workload window, not the
  bench's ``test=virus``, which our ranking does not dump.

Commands:

.. code-block:: sh

   python3 scripts/capture_power.py --ir --odb <db> --spef <spef> --build <dir> --prefix ir_correlation
   python3 scripts/capture_power.py --ir --odb <db> --spef <spef> --build <dir> --prefix ir_signoff_power \
       --window workload --cells-mw 132.34
