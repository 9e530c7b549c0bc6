First placement
===============

``make place`` on the two-lane netlist of the first synthesis (224,000 cells
after buffer removal, 2.906 mm² of cells), die 3,625 µm, core inset 393 µm, place
density 0.50. From ``3_detailed_place.rpt``::

    tns max -2766.08
    wns max -8.31

Findings
--------

- The worst path (−8.31 ns on ``core_clk``) runs from the sequencer through the
  lane's step counter, the program ROM of the middle bin, the merge of the three
  microwords and the 120-entry read multiplexer of the working store into the
  operand register, about 80 cells deep. This is an RTL problem: the microwords
  are now fetched one step ahead into registers, and the store shrinks.
- Recovery −1.60 ns from the core reset synchronizer to the falling-edge
  registers in front of the SRAMs, which get half a period.
- ``tx_data`` output −0.63 ns.
- Utilization after placement 55% against the 53% target; placement repair
  added 18% of cell area. Global routing was not run.
- 15,915 tie cells hold the reset pins of registers without reset (every
  register of the kit has one).

Nothing here is on the current RTL; the run set the direction of the next RTL
changes.
