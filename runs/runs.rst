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
   * - lane-synth-2
     - registered store writes, one-hot read selects, registered program words
     - lane alone, Yosys and sizing with repair
     - 0.000
     - 0.000
     - not run
     - n/a
     - n/a
     - 0.62 (lane, Yosys area)
     - ``lane_timing.rst``
   * - place-lane2
     - as lane-synth-2, work tree before f0ae8dc
     - detailed placement, scan flops in
     - −0.52
     - −31
     - not run
     - not run
     - not run
     - 2.26 design area at 44%
     - ``lane_timing.rst``
   * - scan-place
     - as place-lane2, with the reset synchronizers' test bypass
     - detailed placement, 16 chains stitched
     - −0.27
     - −0.98
     - not run
     - not run
     - not run
     - 1.42 cells + 0.85 SRAM
     - ``scan_insertion.rst``
   * - route-first
     - 12141e5, no scan
     - routed; ECO, final report and GDS tried
     - −1.12 (routed, extracted)
     - −148
     - +0.14 slow, +0.01 fast
     - 0
     - 0 router markers
     - 1.49 cells + 0.85 SRAM
     - ``route_first.rst``
   * - ci-place
     - 4617753 (RTL of f0ae8dc), clean clone through ``.ci/run``
     - detailed placement, scan stitched
     - −0.515
     - not read
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``integrated_first.rst``
   * - int-1
     - RTL of f0ae8dc, flow of 4617753 with the ECO fixes after it
     - final layout and GDS with seal ring and fill
     - −0.345 at ``rx_ready`` (sign-off, extracted); the flow's own timing
       has no other violating endpoint
     - −0.29 (flow, all clocks)
     - functional paths met; scan paths −1.82 at sign-off
     - 0
     - 0 router markers after the ECO
     - 1.59 cells + 0.85 SRAM (47.1%)
     - ``integrated_first.rst``
   * - whole1
     - int-1 layout, configuration of d993501
     - whole sign-off run, about two hours at four jobs
     - −6.53 (scan data pins, before 74bee4a)
     - not read
     - −1.82 (scan data pins)
     - 0
     - fill rules and one pad stub (as int-1)
     - 1.59 cells + 0.85 SRAM
     - ``integrated_first.rst``
   * - place-lane3
     - next-word contexts registered, placement setup repair
     - detailed placement, scan stitched
     - +0.044 (−0.639 without the placement repair)
     - −0.20 (all clocks)
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``lane_timing.rst``
   * - eco-electrical
     - RTL of f0ae8dc, routed database of int-1
     - ECO with electrical and antenna repair, not committed
     - −4.47 (678 endpoints through the new buffers)
     - not read
     - +0.05 (ECO timer)
     - 0
     - 0 router markers; antenna nets 0; slew 387, capacitance 110, fanout 65
     - not read
     - ``eco_electrical.rst``
   * - ci-4
     - 2847919, clean clone through ``.ci/run``
     - detailed placement, scan stitched
     - +0.044
     - −0.20 (all clocks)
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``integrated_second.rst``
   * - int-2
     - frozen RTL of 4fe9e03, ECO of 9f60d49, fill of a443926
     - final layout and GDS, whole sign-off run (whole2 FAIL on a stale row, whole3 OPEN)
     - −0.515 (sign-off, lane store); ``rx_ready`` −0.209
     - −21.3 (core_clk, sign-off)
     - −0.042 fast at an input; scan and test-mode reset paths −2.04
     - 0
     - 0 router markers; 0 DRC markers
     - 1.59 cells + 0.85 SRAM (47.05%)
     - ``integrated_second.rst``
   * - ci-5
     - 5e7ceca, clean clone through ``.ci/run``
     - the whole test command, 28 minutes
     - +0.044 (placed)
     - −0.20 (all clocks)
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``integrated_second.rst``
   * - ir-correlation
     - final layout of int-2
     - own static IR analysis against sign-off's ``ir`` on the same layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``ir_correlation.rst``
   * - int-3
     - frozen RTL of 4fe9e03 on the 2,933.28 µm die, flow of dbaa807 with the clock tree of int-2
     - detailed route; the old ECO stopped on RSZ-0074
     - −0.042 (placed, slow corner's capacitance)
     - n/a
     - not run
     - 0
     - 0 router markers, 134 antenna nets
     - 1.41 cells + 0.85 SRAM placed (49.1%)
     - ``integrated_third.rst``
   * - ci-6
     - 75be0a4, clean clone through ``.ci/run``
     - the whole test command, 46 minutes
     - −0.042 (placed)
     - not read
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``integrated_third.rst``
   * - int-3b
     - frozen RTL of 4fe9e03, placement of int-3, clock trees of 75be0a4, ECO of 8abd205 for one round
     - final layout and GDS, whole sign-off run whole4 (SIGNOFF FAIL)
     - −2.33 (sign-off, the ``rx_ready`` register moved by the ECO); lane store read paths −0.43
     - −5.53 (func, slow, sign-off)
     - func met; shift and capture removal −0.75, chain inputs −0.32 fast
     - 0
     - 0 router markers; DRC density GatPoly 14.35% and Metal2 34.89% under their global minimums; 167 antenna nets
     - 1.56 cells + 0.85 SRAM (52.27%)
     - ``integrated_third.rst``
   * - ci-7
     - b33f1ca, clean clone through ``.ci/run``
     - the whole test command, 46 minutes
     - −0.042 (placed)
     - not read
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``integrated_third.rst``
   * - fill-int3b
     - int-3b's routed layout, fill of ``flow/gds_finish.py`` at 18b0568
     - GDS and ``signoff run --only drc,lvs``
     - not read
     - not read
     - not read
     - n/a
     - no marker; GatPoly 18.73%, Metal2 35.39%, Activ 35.27%; LVS 26 of 26
     - 1.56 cells + 0.85 SRAM
     - ``fill_density.rst``
   * - ci-8
     - e819a45, clean clone through ``.ci/run``
     - the whole test command, 30 minutes
     - −0.028 (placed)
     - not read
     - not run
     - not run
     - not run
     - 1.41 cells + 0.85 SRAM
     - ``integrated_fourth.rst``
   * - int-4
     - frozen RTL of 4fe9e03; int-3's global placement, the flow of 18b0568 to 72eabca, ECO of b3e1b00
     - final layout and GDS, whole sign-off run whole5 (SIGNOFF FAIL)
     - −0.429 (sign-off, 15 lane store write data endpoints); ``rx_ready`` −0.068
     - −1.56 (func, slow, sign-off)
     - func met; shift and capture removal −0.123 fast (58 endpoints), chain input −0.019 fast
     - 0
     - 0 router markers; 0 antenna nets
     - 1.55 cells + 0.85 SRAM (52.16%)
     - ``integrated_fourth.rst``
   * - int-4b
     - int-4's ECO result through one more ECO pass at ade1f9f (its second pass stopped)
     - final layout and GDS, whole sign-off run whole6 (SIGNOFF FAIL)
     - −0.055 (``rx_ready``), on a layout with 764 open nets
     - not counted
     - shift chain inputs −0.142 fast, capture −0.016 fast
     - 0
     - 764 nets without wires (every net with an antenna diode but one); see the record
     - 1.55 cells + 0.85 SRAM
     - ``integrated_fourth.rst``
   * - int-4c
     - int-4's ECO result through one ECO pass at f995f43
     - ECO and its check on its own extraction (no GDS, no sign-off)
     - −0.139 (9 lane-store endpoints)
     - not read
     - met (+0.001 fast)
     - 0
     - 0 antenna nets; no net without wires
     - 1.55 cells + 0.85 SRAM
     - ``integrated_fourth.rst``
   * - rel-1
     - b98d54e, clean clone, ``make signoff NUM_CORES=8`` (release run)
     - final layout, GDS, views, sign-off (SIGNOFF FAIL) and own checks, 4 h 8 min to the end of sign-off
     - −0.113 (sign-off, 4 lane load-data endpoints); ``rx_ready`` −0.053
     - −0.327 (func, slow, sign-off)
     - func met; shift chain input −0.155 fast, removal −0.077 fast (22 endpoints)
     - 0
     - 0 router markers; 0 antenna nets; DRC and LVS clean; 10 open supply pins of 5 ECO cells
     - 1.55 cells + 0.85 SRAM (52.18%)
     - ``release_first.rst``
   * - int-6
     - clean clone; flow to route at b9064d7 (divider held in reset in test mode), ECO at fec642e, one pass (``make do-eco ECO_PASSES=1``) after two stopped ECOs
     - ECO and its check on its own extraction (no GDS, no sign-off)
     - −0.095 (ECO check, 1 endpoint); ``rx_ready`` +0.099
     - not read
     - func met; shift −0.242 fast at chain inputs (15 endpoints), test-mode removal −0.147 slow (SPI registers)
     - 0
     - 0 antenna nets; 3 slew and 6 capacitance misses (slow); DRC and LVS not run
     - not read
     - ``integrated_sixth.rst``
   * - int-7
     - int-6's routed database (b9064d7); ECO at 4c130fd, one pass of one round, after two tries stopped in a second round (RSZ-3006, DRT-0073)
     - final layout, GDS, whole sign-off (SIGNOFF OPEN: slack, electrical, routing) and own checks; no views
     - −0.023 (sign-off, 1 endpoint); ``rx_ready`` +0.101
     - −0.023 (func, slow, sign-off)
     - func met, chain inputs met; shift and capture removal −0.145 slow (9, ``spi_cs_n``), −0.060 fast (12, ``rst_n``), hold −0.033 fast (4, ``rx_data[12]``)
     - 0
     - 0 antenna nets; DRC clean, LVS 26 of 26; 16 slew and 4 capacitance misses (slow)
     - 1.56 cells + 0.85 SRAM (52.35%)
     - ``integrated_seventh.rst``
   * - int-8
     - int-7's ECO result; a second ECO pass by hand at 1a1c9c6 (ECO scripts of 736485f), six threads
     - final layout, GDS, whole sign-off (SIGNOFF OPEN: slack, electrical, routing) and own checks; no views
     - +0.018 (sign-off); ``rx_ready`` +0.098
     - 0
     - func met, chain inputs met; shift and capture removal −0.017 slow (1, ``spi_cs_n``), −0.044 fast (6, ``rst_n``)
     - 0
     - 0 antenna nets; DRC clean, LVS 26 of 26; no slew miss, 1 capacitance miss (310 fF against 300)
     - 1.56 cells + 0.85 SRAM (52.39%)
     - ``integrated_eighth.rst``
   * - int-9
     - clean clone, ``make signoff NUM_CORES=8``; flow of 1a1c9c6 through routing (the same routed database as int-6), ECO of f6c1022 in three passes; sign-off run repeated with the pending rows of 808930b
     - final layout, GDS, views, whole sign-off (SIGNOFF OPEN: electrical, routing) and own checks
     - +0.085 (sign-off); ``rx_ready`` +0.099
     - 0
     - met in every mode: +0.0015 fast (shift and capture), +0.044 fast (func)
     - 0
     - 0 antenna nets; DRC clean, LVS 26 of 26; no slew miss, 1 capacitance miss (309.5 fF against 300)
     - 1.56 cells + 0.85 SRAM (52.44%)
     - ``integrated_ninth.rst``
   * - pass-9a
     - int-9's result; one ECO pass at c94c291 (diode nets above 240 fF keep their diodes), six threads
     - ECO pass and its check
     - −0.107 (ECO check, 1 endpoint)
     - −0.107
     - met: +0.003 fast
     - 0
     - 0 antenna nets; no slew or capacitance miss
     - not read
     - ``integrated_tenth.rst``
   * - pass-9b
     - pass-9a's result; one ECO pass at c94c291, six threads
     - ECO pass; extraction stopped (ODB-0390 after DPL-0033, two resized FIRM cells over their neighbours)
     - not read
     - not read
     - not read
     - 0
     - placement illegal
     - not read
     - ``integrated_tenth.rst``
   * - pass-9b'
     - pass-9a's result; one ECO pass at 0b5da28 (resized FIRM cells legalized), six threads
     - ECO pass and its check
     - −0.150 (ECO check, 1 endpoint)
     - −0.150
     - met: +0.003 fast
     - 0
     - 0 antenna nets; no slew or capacitance miss
     - not read
     - ``integrated_tenth.rst``
   * - pass-9c
     - int-9's result; one ECO pass at 3327b14 (each diode net held to its driver's limit), six threads
     - ECO pass and its check
     - −0.0005 (ECO check, 1 endpoint)
     - −0.0005
     - met: +0.010 fast
     - 0
     - 0 antenna nets; no slew or capacitance miss
     - not read
     - ``integrated_tenth.rst``
   * - int-10
     - clean clone, ``make signoff NUM_CORES=8`` at 24b3736; ECO passes with c94c291, 0b5da28 and 3327b14; pending rows of ac58956
     - final layout, GDS, views, whole sign-off (SIGNOFF OPEN: electrical, routing) and own checks
     - +0.020 (sign-off); ``rx_ready`` +0.100
     - 0
     - met in every mode: +0.027 fast (shift and capture), +0.044 fast (func)
     - 0
     - 0 antenna nets; DRC clean, LVS 26 of 26; no slew miss, 1 capacitance miss (65.4 fF against 64, an SRAM output)
     - 1.57 cells + 0.85 SRAM (52.51%)
     - ``integrated_tenth.rst``
   * - pass-10a
     - int-10's result; one ECO pass at 3327b14, four threads; final report and sign-off's parasitics, slack and electrical groups
     - ECO pass, final database, partial sign-off
     - +0.030 (sign-off)
     - 0
     - met: +0.027 fast
     - 0
     - 0 antenna nets (ECO check); no slew or capacitance miss; no GDS, DRC or LVS
     - not read
     - ``integrated_tenth.rst``
   * - pass-10b
     - int-10's result; one ECO pass at 2012da6 (SRAM outputs above 80% of their limit buffered), six threads
     - ECO pass and its check
     - +0.031 (ECO check)
     - 0
     - met: +0.027 fast
     - 0
     - 0 antenna nets; no slew or capacitance miss; 13 SRAM outputs buffered; no GDS, DRC or LVS
     - not read
     - ``integrated_eleventh.rst``
   * - int-11
     - clean clone, ``make signoff NUM_CORES=8`` from e874c9a; the ECO of 2012da6 in before the ECO (a clean checkout of d69912f); pending rows of a9a872d
     - final layout, GDS, views, whole sign-off (SIGNOFF OPEN: slack, routing) and own checks
     - +0.098 (sign-off, ``rx_ready``); +0.136 on ``core_clk``
     - 0
     - -0.004 fast in shift and capture at one endpoint (``taken_toggle``)
     - 0
     - 0 antenna nets; DRC clean, LVS 26 of 26; no slew, capacitance or fanout miss
     - 1.56 cells + 0.85 SRAM (52.44%)
     - ``integrated_eleventh.rst``
   * - pass-11a
     - int-11's result; one ECO pass at 1e0e956 (test-mode hold delay cells on data pins), four threads; final report and sign-off's parasitics, slack and electrical groups
     - ECO pass, final database, partial sign-off
     - +0.101 (sign-off)
     - 0
     - met: +0.008 fast
     - 0
     - 0 antenna nets (ECO check); no slew or capacitance miss; no GDS, DRC or LVS
     - not read
     - ``integrated_eleventh.rst``
   * - int-12
     - clean clone, ``make signoff NUM_CORES=8`` from 168e04f (the ECO with test-mode delay cells on data pins); pending rows of d221455 (a clean checkout of d221455)
     - final layout, GDS, views, whole sign-off (SIGNOFF OPEN: routing, the 'tool:' row alone) and own checks
     - +0.101 (sign-off, ``rx_ready``); +0.106 on ``core_clk``
     - 0
     - met: +0.008 fast in shift and capture
     - 0
     - 0 antenna nets; DRC clean, LVS 26 of 26; no slew, capacitance or fanout miss; three ECO passes
     - 1.56 cells + 0.85 SRAM (52.44%)
     - ``integrated_twelfth.rst``
   * - int-13
     - clean clone, ``make signoff NUM_CORES=12`` from 703f5af (the RTL with the crossing mends); ECO from af47087
     - two ECO passes; stopped in the third as not converging; machine shut down during the GDS and views, no database kept
     - +0.096 (ECO check, func, at ``u_link_rx/word_count[6]``)
     - not read
     - −0.382 slow, −0.278 fast in shift and capture (ECO check, ``word_count[6]`` from ``rx_sof``)
     - 0
     - 0 antenna nets (ECO check); one capacitance pin (bank 5 ``read_word[38]``, 301.3 fF against 300); no GDS, DRC, LVS or sign-off
     - not read
     - ``integrated_thirteenth.rst``
   * - int-14
     - clean clone of af47087, ``make route`` then ``make signoff NUM_CORES=12 ECO_PASSES=3`` with the ECO of 46c5f01 (upstream test-mode hold step)
     - final layout, GDS, views, whole sign-off (SIGNOFF FAIL: slack and clocks, rows added after it began; routing tool row open) and own checks
     - −0.004 (sign-off, ``data_reg[4]`` from ``rx_data[4]``)
     - −0.004
     - met: +0.008 fast in shift and capture
     - 0
     - DRC clean, LVS 26 of 26; no slew, capacitance or fanout miss; clock-pin slew 178.58 ps at 2 pins (typical); three ECO passes
     - not read
     - ``integrated_fourteenth.rst``
   * - int-15
     - clean clone of 9449bee (the RTL with the soft reset's direct release), ``make route``, then ``make signoff NUM_CORES=12 ECO_PASSES=3`` at 6960524 (ECO with the clock-pin and delay-cell steps)
     - final layout, GDS, views, whole sign-off (SIGNOFF FAIL: drc, one M2.b marker, its row added after the run began; routing tool row open) and own checks (core clock skew 0.602 ns fast)
     - +0.048 (sign-off, ``data_reg[4]``); ``rx_ready`` +0.170
     - 0
     - met: +0.071 fast
     - 0
     - one M2.b marker; LVS 26 of 26; no slew, capacitance or fanout miss; clocks 35 of 35; three ECO passes
     - 1.56 cells + 0.85 SRAM (52.30%)
     - ``integrated_fifteenth.rst``
   * - int-16
     - int-15's ECO result on the same clone, ``make do-patch``, ``do-finish``, ``do-gds`` and ``do-views`` at eaddd56 (one Metal2 patch on ``_04360_``), then ``make do-signoff NUM_CORES=12`` at 5d84a36 (clock checks on the corner SPEFs)
     - final layout, GDS, views, whole sign-off (SIGNOFF OPEN: routing tool row alone) and own checks (all pass; core clock skew 0.511 ns slow, 0.567 ns fast)
     - +0.048 (sign-off, ``data_reg[4]``); ``rx_ready`` +0.170
     - 0
     - met: +0.071 fast
     - 0
     - DRC clean, LVS 26 of 26; no slew, capacitance or fanout miss; clocks 35 of 35
     - 1.56 cells + 0.85 SRAM (52.30%)
     - ``integrated_sixteenth.rst``
   * - int-17
     - clean clone of 45b419a (supply stubs in fingers, diodes at the SRAM and pad pins, extra rules on), ``make signoff NUM_CORES=12 ECO_PASSES=3``
     - final layout, GDS, views, own checks (all pass but the antenna check on the GDS: six gates at 200.0 to 200.5); sign-off killed by the out-of-memory handler after 20 groups (slack fails, drc and lvs not judged)
     - −0.344 (sign-off, ``a_select[53]``); pass-17a, a fourth ECO pass at four threads: +0.084
     - 39
     - met: +0.091 fast
     - 0
     - not judged (extra rules: 3 of 6 tiles clean; GDS cuts through the extra deck: no slit marker); no slew, capacitance or fanout miss; clocks 35 of 35; three ECO passes
     - 52.75%
     - ``integrated_seventeenth.rst``
   * - int-18
     - int-17's routed layout on its clone, ECO to views at 8f5c177 (passes until the check is clean; diodes within 10% of the cumulative antenna limit) with ``make views NUM_CORES=12``, then ``make do-signoff NUM_CORES=12`` at caf1d70
     - final layout, GDS, views, whole sign-off (SIGNOFF FAIL: drc, three TM1.b markers at VSS stub fingers; routing tool row open) and own checks (all pass, the antenna check on the GDS included)
     - +0.106 (sign-off, working store's select registers); ``rx_ready`` +0.164
     - 0
     - met: +0.091 fast
     - 0
     - three TM1.b markers at VSS stub fingers, no slit marker; LVS 26 of 26; no slew, capacitance or fanout miss; clocks 35 of 35; four ECO passes, the fourth clean
     - 52.81%
     - ``integrated_eighteenth.rst``
