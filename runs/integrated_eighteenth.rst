Run int-18
==========

int-18 is int-17's routed layout (45b419a: supply stubs in fingers, diodes at
the SRAM and pad pins) taken through the ECO of 8f5c177, whose passes go on
until the check after a pass is clean and whose rounds put diodes on gates
near the cumulative antenna limit. On int-17's clone, checked out at
8f5c177, ``make views NUM_CORES=12`` ran from 22:01 to 01:16. ORFS's own
stages, synthesis to detailed routing, were up to date: their inputs (RTL,
constraints, ``flow/config.mk`` and the flow's hook scripts) are the same
at 45b419a and 8f5c177, so ``make`` left int-17's results in place
(``make -q route`` in ORFS answered 0), and the ECO, the finish, the GDS and
the views were made anew. ``make do-signoff NUM_CORES=12`` then ran at
caf1d70, whose changes after 8f5c177 are the README and the text of the
routing tool row, from 01:16 to 03:13. Beside the sign-off run ran only
``make routed_image`` on the same clone, a floorplan of 012cb9c on another
clone (``make floorplan NUM_CORES=4``) and three short OpenROAD reads of
databases; at most 35 of the 48 GiB were in use.

Cause and fix
-------------

Setup. Each ECO pass repairs on its own timing view, where the nets that the
repairs change carry Steiner estimates, and ends clean in that view; the
fresh extraction after the pass then reads the layout as sign-off does. In
int-17 the checks after the three passes read −0.165, −0.085 and −0.344 ns,
and the flow stopped after the given three whatever the last check read.
The ECO now goes on until the check after a pass finds nothing, up to six
passes, and ranks each pass by its check, so that when none is clean the
best one, not the last one, goes on to the finish.

Antennas. The kit's LEF gives each metal layer a cumulative ratio limit of
200 and no partial one, and ``repair_antennas -ratio_margin`` lowers partial
limits alone, so the ECO's margin of 20% never reached a metal layer. The
three nets that int-17's GDS flagged at 200.0 to 200.5 read 199.5 to 199.9 in
``check_antennas -verbose`` on int-17's ECO database. Each ECO round now
lowers every layer's cumulative limit by 10% for one ``repair_antennas`` on
the routed wires, sets it back and routes the new diodes
(``eco_repair_near_car`` in ``flow/eco.tcl``).

ECO
---

=========  =================  =============  ================  ==============
after      setup, slow        hold           electrical        diodes near
                                             misses            the limit
=========  =================  =============  ================  ==============
route      −1.711 ns (281)    −2.430 ns      —                 —
pass 1     −0.168 ns (28)     +0.048 ns      3 slew, 1 cap     1,125
pass 2     −0.057 ns (23)     +0.025 ns      0                 66
pass 3     −0.234 ns (31)     +0.091 ns      0                 27
pass 4     +0.106 ns          +0.091 ns      0                 13
=========  =================  =============  ================  ==============

Setup is the worst of func and capture, with the failing endpoints in
brackets; hold is the worst of every mode and corner (on the routed database,
before any pass, the test modes' scan and reset paths at the slow corner);
each row is the check after the pass, on a fresh extraction. The antenna checker named no net
after any pass. Pass 4 was clean, so the loop stopped there and its database
went on (``eco_best.txt``: pass 4, deficit 0, misses 0).

Pass 1's own view ended with setup at −0.098 ns (2 endpoints), and each
later pass's at +0.084 to +0.108 ns. The third
pass's first setup repair inserted 25 buffers between its iterations 29 and
59 while its worst slack stayed at +0.044 ns, which made a chain of 23
``sg13g2_buf_2`` in series behind ``old_next_valid``'s ``_8165_``; in the
extraction after the pass the path through it to ``u_store/a_select[53]``
read −0.234 ns, 0.33 ns below the view, about 14 ps for each short new net.
int-17's third pass built the same chain (24 buffers, −0.344 ns). The fourth
pass met setup by resizing five cells and adding three buffers; the chain
stays in the layout.

The metal patch of int-15 was left out: ``_04360_`` has no Metal2 under it
in this routing (``FLW-1102``).

Sign-off
--------

``signoff run signoff/mwf_chip.toml --record -j 8`` ran beside the own checks
from 01:16. Its groups:

- pass: lock, design, size, bench (16 of 16), structure, placement, antenna
  (1 of 1, the LEF models), crossings (21 of 21), equivalence, coverage, grid
  (11 of 11), parasitics, electrical (37 of 37), slack (81 of 81), corners
  (18 of 18), constrained (33 of 33), clocks (35 of 35), exceptions, sdc
  (40 of 40), power, macros (15 of 15), ir (2 of 2), gatesim (22 of 22), rtl,
  mutants and lvs (26 of 26); frozen and rebuilt N/A;
- slack: setup +0.106 ns at the slow corner in func, bist and capture, hold
  +0.091 ns at the fast corner in every mode, ``rx_ready`` +0.164 ns;
- routing: open, 5 of 6, the top-layer item of the 'tool:' row (45 bond-pad
  nets on TopMetal2);
- drc: fail, the one item ``rule/TM1.b``: three markers of TopMetal1 spacing, where two VSS stub fingers end 0.15 µm and 1.32 µm from VSS straps (see ``signoff/pending``); the main deck's other tables, the density deck and all six tiles of the extra rules, Slt.c among them, give no other counted marker (the kit's Pad.fR markers between its bond pads and I/O cells are noted and not counted: 830 of them). drc took 6,991 s;
- levels, faults and record: N/A (record wrote 20 figures to
  ``runs/signoff.csv``).

The run ended in SIGNOFF FAIL: drc's TM1.b item was on no row of ``signoff/pending`` at caf1d70, and every other group passed but the routing tool row. It wrote ``runs/signoff.csv``.

Own checks
----------

Own checks, in the same ``make do-signoff`` (all pass, none failed):

- ``antenna_gds``: 0 markers (int-17: six gates at 200.0 to 200.5); the
  final DEF holds 5,633 diodes, 3,249 of them beside the SRAM and pad pins
  and 2,384 from the router's and the ECO's repairs;
- clock tree: insertion 3.335 ns slow and 1.733 ns fast, skew 0.569 ns slow
  and 0.463 ns fast; clock-path slew: no limit in the SDC (NONE);
- utilization 52.81%, TopMetal2 spacing 5.00 µm at the least, four-state
  reset (RTL and netlist) and scan enable pass, every signal wire on Metal5 or
  below (103,086 of 103,088 signal nets routed);
- scan shift on 16 chains and scan capture (82,640 bits, 0 failed), BIST 12
  of 12;
- power virus ``capture_4`` 144.3 mW, 1.48 times the workload's 97.8 mW; our
  IR drop at 1.25 times it, 7.25 mV on VDD and 6.56 mV on VSS
  (``ir_capture_vdd.png``, ``ir_capture_vss.png``);
- views: every view read back, the widest gap ``spi_miso`` hold at the slow
  corner, 5.059 ns on the model against 5.026 ns on the layout.
