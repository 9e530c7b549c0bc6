Runs
====

One line for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.22 ns setup uncertainty on ``core_clk``,
ideal clocks before the tree. Area is standard cells without fill, tap or
decap, plus the twelve SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (mm²)
     - record
   * - schedule-2ctx
     - model only
     - schedule search
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``schedule_contexts.rst``
   * - lane-synth
     - three contexts, before the shared store
     - lane alone, Yosys and sizing
     - −1.74
     - not read
     - not run
     - n/a
     - n/a
     - 0.80 (lane)
     - ``lane_synthesis.rst``
   * - synth-2lane
     - two lanes, three contexts
     - chip synthesis
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - 5.45 with ABC buffers
     - ``first_synthesis.rst``
   * - place-2lane
     - two lanes, three contexts
     - detailed placement
     - −8.31
     - −2,766
     - not run
     - not run
     - not run
     - 2.91 cells + 0.85 SRAM
     - ``first_placement.rst``
   * - place-1lane
     - one lane, shared rotating store
     - detailed placement
     - −7.09
     - −2,245
     - not run
     - not run
     - not run
     - 1.58 cells + 0.85 SRAM
     - ``placement_one_lane.rst``
   * - place-fetch
     - 2422169: shared store, microwords fetched a step ahead
     - detailed placement (clean clone, .ci/run)
     - −1.89
     - −713
     - not run
     - not run
     - not run
     - 1.33 cells + 0.85 SRAM
     - ``placement_one_lane.rst``
