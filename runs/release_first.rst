Release run rel-1
=================

rel-1 is ``make signoff NUM_CORES=8`` on a clean clone of commit b98d54e with
nothing built: synthesis of the frozen RTL (4fe9e03), the whole flow on the
fixed outline, the ECO in two passes, fill, seal ring, the hand-off views,
the sign-off run and our own checks. It started at 22:08 and the sign-off run
ended 4 h 8 min later. Our own checks of the final layout were also started
as soon as the layout existed, with the same make targets in a second clean
checkout of b98d54e (``make check-... FINAL_ODB=...`` on rel-1's database),
so that their figures were in before the release run's own sequential pass
through them; the figures below are from that second checkout. The release
run's own pass through the checks had not ended when this record was written.

Flow
----

====================  ==========  ==================================================
stage                 minutes     result
====================  ==========  ==================================================
synthesis             1           92,211 cells (sign-off's synth_cells)
floorplan             1.5
placement             12          global placement, repair, detailed placement
clock trees           5
global route          21          no overflow (Metal2 44.6%, Metal3 42.9% used)
detailed route        24          0 violations
ECO, first pass       62          with its extraction and check
ECO, second pass      47          with its extraction and check
final report, GDS     15          fill, seal ring
views                 4
sign-off run          55          SIGNOFF FAIL (below)
====================  ==========  ==================================================

The routed layout before the ECO read -2.20 ns of setup on 298 lane-store
endpoints (180 slew misses, up to 3.57 ns on the store's select nets) and
-2.79 ns of hold on the chain inputs in shift, all in the ECO's view on
sign-off's extraction. After each pass, the check on the pass's own
extraction read:

================  =======================  ======================
scene             after pass 1             after pass 2
================  =======================  ======================
func, slow setup  -0.274 (8 ends)          -0.113 (5 ends)
shift, fast hold  -0.143 (32 ends)         -0.155 (26 ends)
capture, fast     -0.143 (28 ends)         -0.077 (22 ends)
electrical        2 slew, 12 capacitance   3 capacitance
antenna nets      0                        0
================  =======================  ======================

In both passes the ECO's own view after its last routing was better than its
check: the second pass's second round changed no cell but routed 264 nets
again, the nets whose antenna diodes leave them for the repair. Those nets keep
the parasitics of the pass's start until the check extracts them.

Sign-off
--------

::

    SIGNOFF FAIL mwf_chip (not signed off): 22 passed; failed: structure, grid, ir, record;
    open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

DRC (density included), LVS (26 of 26), antennas, equivalence, crossings,
gate-level simulation, coverage, mutants, power and the goals pass. The four
failed groups:

- structure: ``nothing fails under the pending row mwf_chip:structure: remove
  the row``. The tree builder's dead mux copy of int-4 is gone (the tree stage
  now removes it), and the pending list of b98d54e still held its row.
- grid: ``10 supply pins are on no net of their kind``, those of the five
  ``dlygate4sd3_1`` removal delay cells that the second ECO pass added.
  ``global_connect`` leaves cells marked dont_touch alone, and the ECO marks
  these cells so that later repairs keep them. On rel-1's database
  ``global_connect`` left the 10 pins open, and connected all of them once the
  mark was lifted. ``flow/eco.tcl`` now lifts the mark of such cells while it
  connects the supplies, and stops with FLW-1004 if any supply pin stays open.
- ir: could not run, for the same five cells.
- record: ``setup_slack_ns: -0.11315, recorded as -0.42861`` and the count of
  excepted endpoints. ``make signoff`` did not pass ``--record``, so the
  figures were held to those of int-4 in ``runs/signoff.csv``. It does now,
  and ``runs/signoff.csv`` holds rel-1's figures from a second sign-off run
  with ``--record`` on the same layout, which ended with the same verdict
  (its record group not applicable, as it was the one recording).

The open groups, each with its row in ``signoff/pending``:

==============================  ===============================================
item                            rel-1
==============================  ===============================================
setup, func, bist, capture      -0.113 ns at the lane's load data (4 endpoints)
``rx_ready`` output setup       -0.053 ns (int-4: -0.068)
hold, shift                     -0.155 ns fast, -0.068 ns typical at the chain
                                input ``rx_data[2]`` (4 endpoints)
removal, shift and capture      -0.077 ns fast (22 receiver registers)
capacitance, slow               3 pins (SRAM ``A_DOUT`` 68.8 fF against 64)
port register window, shift     the clock divider 2.369 ns slow and 1.568 ns
                                typical from the mean, against 1.2 ns
routing, top layer              tool: the bond pads read as nets above Metal5
==============================  ===============================================

The divider still misses the port window in shift although it is no longer on
a chain. It counts as a port register through its ``rst_n`` reset in the test
modes, so the stitch change of 35fecb9 did not address the cause.

Own checks
----------

==================================  ==========================================  ======
check                               rel-1                                       state
==================================  ==========================================  ======
utilization                         52.18% of the core                          pass
TopMetal2 spacing                   closest 5.00 µm on a run over 50 µm         pass
signal layers                       103,092 nets, none above Metal5             pass
scan enable                         10,330 SCE pins, the divider's tied low     pass
four-state reset                    no output X or Z, RTL and netlist           pass
clock insertion                     3.333 ns slow, 1.821 ns fast                pass
clock skew                          0.628 ns slow, 0.541 ns fast                fail
scan shift                          16 chains, 10,329 flops                     pass
scan capture                        16 chains equal to the placed netlist       pass
memory BIST                         12 of 12 SRAMs pass March C-                pass
BIST and scan on broken inputs      a stuck bit (SRAM 6) and a coupling fault   pass
                                    (SRAM 11) fail their SRAM alone; a changed
                                    gate and a broken enable fail the capture
virus ratio                         capture_4 at 1.48 times the workload        pass
IR at 1.25 times the virus          VDD 7.36 mV (0.68%), VSS 6.74 mV (0.62%)    pass
views                               every port within 0.05 ns but the slow      fail
                                    ``rx_ready`` hold (4.332 against 4.262)
==================================  ==========================================  ======

The skew's slow-corner spread runs from a falling-edge SRAM input register of
bank 1 (2.705 ns) to a lane register (3.333 ns). The rising leaves alone
spread over 0.439 ns (int-4: 0.796 ns), and the ``core_div2_clk`` leaves sit
0.29 ns before the rising mean, which the divider delay of 946a407 now takes
up in the ECO. The falling tree ends earliest at the slow corner and latest at
the fast one.

Before and after
----------------

==========================  ========================  ========================
figure                      int-4 (whole5)            rel-1
==========================  ========================  ========================
setup, slow                 -0.429 ns (15 ends)       -0.113 ns (4 ends)
``rx_ready``                -0.068 ns                 -0.053 ns
hold and removal, fast      -0.123 ns (58 ends)       -0.155 ns (4 ends),
                                                      -0.077 ns (22 ends)
electrical                  1 slew, 11 capacitance    3 capacitance
structure                   1 undriven pin            clean
core clock skew             0.948 / 0.762 ns          0.628 / 0.541 ns
virus power, own IR         not measured              1.48x; 7.36 / 6.74 mV
utilization                 52.16%                    52.18%
==========================  ========================  ========================

Not checked: sign-off's own drop analysis (ir) on rel-1, for the open supply
pins above.
