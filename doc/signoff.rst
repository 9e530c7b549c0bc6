Sign-off
========

The chip is signed off by the ``signoff`` command on ``signoff/mwf_chip.toml``.
That file includes the specification's limits in ``signoff/mwf_chip.limits.toml``,
which is locked: the corners and their roles, the clocks, the port budgets,
the drop limit, the power workload and corner, the routing layers and the
density rules live there and are never edited. Everything that follows the
implementation is in ``signoff/mwf_chip.toml``, and ``signoff validate`` reads
both without running anything.

Configuration
-------------

===================  ==========================================================
table                what it holds
===================  ==========================================================
``[files]``          the synthesized netlist, the routed database and its GDS
``[[corner]]``       the pad cells' Liberty beside the standard cells, for the
                     three locked corners (slow, typical, fast)
``[[macro]]``        the three SRAM types, with the kit's slow, typical and
                     fast Liberty by role. The kit characterizes the fast view
                     at −55 °C, so its name does not follow the fast corner's
``[[mode]]``         func, bist, shift and capture, one SDC each
``[power]``          the mode (func) and the pad sources of VDD and VSS
``[decks]``          the extra rules run too (see Run time)
``patience``         4, a multiplier on every tool's time-out
``[[timing.*]]``     pad output pins above their Liberty load limit
``[[crossing]]``     clock-domain crossings and asynchronous inputs, as Timing
                     constraints explains
``[[inserted]]``     the scan enable, held low
===================  ==========================================================

``[files]`` names the synthesized netlist of the flow variant that is signed
off, and the database and GDS of its ECO variant, which are the last to be
written (see Implementation after placement). For the variant ``base``:

.. code-block:: toml

   [files]
   synth = "build/flow/results/ihp-sg13g2/mwf_chip/base/1_2_yosys.v"
   odb = "build/flow/results/ihp-sg13g2/mwf_chip/base_eco/6_final.odb"
   gds = "build/flow/results/ihp-sg13g2/mwf_chip/base_eco/6_final.gds"

Running
-------

``make signoff`` builds the layout from the RTL, then runs the whole sign-off
and the own checks of the final layout. The sign-off alone is started from the
repository root, in the background because it is expected to take over an
hour on this chip:

.. code-block:: sh

   signoff run signoff/mwf_chip.toml -j 8 > build/signoff.log 2>&1 &

While working, a group or a few checks are run into an own folder, because a
run empties its ``--out`` folder first:

.. code-block:: sh

   signoff run signoff/mwf_chip.toml --only gatesim,equiv --out build/signoff/mine -j 3

To try a check on another netlist or database before ``[files]`` points at it,
copy the configuration into ``build/``, change ``[files]`` there and run the
copy. Such a copy is never committed.

What each check needs
---------------------

========================  =====================================================
checks                    input
========================  =====================================================
lock, design, bench       the sources, ``design.json`` and the bench
coverage, mutants         the same
gatesim, equiv, rtl       ``files.synth`` and the netlist of ``files.odb``,
                          which may be placed only
size, structure           the same
crossings                 the netlist of ``files.odb``, in every mode
placement, macros, grid   a placed ``files.odb``
routing, antenna          a routed ``files.odb``
power, ir                 a routed ``files.odb``: power extracts parasitics from
                          the routed wires and stops without them
timing checks             a routed ``files.odb``, for the same reason
drc, lvs                  ``files.gds``, streamed from the same database after
                          its last edit
goals                     the figures of bench and placement
record                    ``runs/signoff.csv``, written by a run with
                          ``--record``
========================  =====================================================

Power and drop
--------------

Power is the power virus (the bench run ``test=virus``) on the final netlist
at the slow corner, in mode func, with parasitics extracted from the routed
layout. The drop limit is 2% of 1.08 V (21.6 mV) on VDD and on VSS at 1.25
times the virus's power. Static drop is linear in current, so the locked limit
is 2% / 1.25 = 1.6% (17.3 mV) at the virus's own power, which is what the ir
check measures. The virus must also take at least 1.3 times the standard-cell
power of the workload (``test=workload``), so that the drop of normal operation
lies well inside the limit.

VDD and VSS reach the core only through the three VDD and three VSS pads on
each of the north and south edges. A grid fed over all of its top straps drops
under 1% on any die and says little about the real grid, so the power sources
are those twelve pads. Each source sits on its pad's stub (``flow/pad_stubs.tcl``),
in the stub's 25 µm head where it covers the pad's core-side supply bus, on the stub's layer
(TopMetal2 from ``sg13g2_IOPadVdd``, TopMetal1 from ``sg13g2_IOPadVss``):

=========================  ==========  ===============  =========
pads                       layer       x (µm)           y (µm)
=========================  ==========  ===============  =========
``u_pad_vdd_s0..s2``       TopMetal2   558, 1392, 2226  289
``u_pad_vdd_n0..n2``       TopMetal2   543, 1332, 2121  2644
``u_pad_vss_s0..s2``       TopMetal1   697, 1531, 2365  309
``u_pad_vss_n0..n2``       TopMetal1   806, 1595, 2400  2624
=========================  ==========  ===============  =========

Most sources are at the centre of their pad. A VSS stub is narrowed to keep
clear of the VDD TopMetal1 straps, so two of its sources sit off centre. The
sources move whenever the pad order, the die size or the strap pitch changes,
so they are read again from the routed database after each such change.

Before the stubs, the pads' supply buses ended 25 µm short of the core ring and
nothing fed the core grid, while sign-off's grid check reported every supply
net fed and in one piece. Its ir check found the gap, since a source then lay
on no wire of its net, and ``scripts/ir_maps.py`` stops on the same condition.

IR maps
-------

``scripts/ir_maps.py`` draws one map of the static drop for each rail,
``runs/ir_before_vdd.png`` and ``runs/ir_before_vss.png``. It runs OpenROAD's
``analyze_power_grid`` (``scripts/ir_maps.tcl``) with the pad sources of
``signoff/mwf_chip.toml`` and with the virus's activity, which sign-off's power
check writes to ``activity/activity.tcl`` of its output folder, then draws the
worst drop in each of 120 x 120 tiles of the die. Its colour scale runs from 0
to the rail's worst drop, which the title gives. A missing, empty or
unreadable voltage file stops it with an error and no picture, which
``scripts/ir_maps_test.sh`` shows.

.. code-block:: sh

   python3 scripts/ir_maps.py --odb DATABASE --activity OUT/activity/activity.tcl \
       [--spef OUT/parasitics/slow_1p08V_125C.spef] [--at-ring]

``--at-ring`` moves each source that lies on no wire straight towards the core
onto the ring wire of its net, where the pad's stub will land. The stubs'
own drop is then left out, which is under 0.1 mV for a TopMetal2 stub of three
fingers, 53 µm of metal across, carrying a sixth of the core current.

Run time
--------

Measured on this machine with ``-j 2`` or less, except where noted, from the
runs listed under Results:

===========================  =========  ========================================
check                        time       on
===========================  =========  ========================================
equiv                        67 s       synthesis netlist against placed
gatesim                      711 s      11 runs, four starts, two netlists
rtl                          463 s      ``-j 1``, 64 random runs included
size, structure, crossings   51 s       placed database
placement, macros, grid      120 s      placed database
early timing checks          240 s      ``--early``: lock, sdc, constrained,
                                        exceptions, placed database
power, ir                    414 s      ``-j 3``, routed database
ir maps                      459 s      routed database with its parasitics
antenna                      203 s      ``-j 1``, routed database
grid                         766 s      ``-j 1``, routed database
timing checks                1,190 s    ``-j 2``, three corners, routed database
===========================  =========  ========================================

The routing check has no time yet, and drc and lvs wait for the GDS. The sign-off
tool gives its drc about 20 minutes on a 3 x 3 mm die, and over an hour with
the extra rules. ``[decks] extra_rules = true`` runs them, since they hold the
slit rule (Slt.c) for metal over 30 µm wide, which the supply stubs broke
while the extra rules were left out. A release of over 10,000 cells leaves
them out whatever the setting says. On int-18, with ``-j 8`` beside the own
checks, drc with the extra rules took 6,991 s, lvs 3,950 s, and the whole run
from 01:16 to 03:13.

Results
-------

All on the synthesis of commit 12141e5 and its layout of variant ``route``
(``3_place.odb`` unless noted), each sign-off run in its own folder under
``build/signoff/``:

=========================  ===============================================================
run                        result
=========================  ===============================================================
cfg_equiv                  equiv PASS: 9,334 registers and 2,616 macro inputs proved
cfg_gatesim                gatesim PASS, 22 of 22 (every run from four starts, both
                           netlists)
cfg_rtl_retimed            rtl PASS: 10,060 of 10,079 registers proved, the rest over 64
                           random runs of 20,000 cycles with no difference. Without the
                           ``[[retimed]]`` entry for the reciprocal's quotient pipeline,
                           24 registers have no partner by name (cfg_rtl)
cfg_logic_placed           size PASS (88,938 logic cells of 99,000), structure PASS
cfg_crossings              crossings OPEN, 21 of 22: the STATUS synchronizer of
                           ``bist_done_flag`` takes an OR of three registers
cfg_layout_placed          placement, macros and grid PASS, utilization 42.1%
cfg_early                  lock, sdc, constrained and exceptions PASS in all four modes
cfg_power_ir               power and ir ERROR: no routed net to extract
cfg_power_ir_routed        on ``5_route.odb``: power PASS, 140.9 mW with the virus (64.3 mW
                           clock, 4.6 mW pads, 0.18 mW SRAMs), 100% of pins annotated;
                           ir ERROR, every pad source lies on no wire of its net
cfg_routing_routed         on ``5_route.odb``: grid PASS (again with the pads apart
                           from the ring), antenna FAIL on 151 nets before the
                           flow's antenna repair (worst ratio 231.89 against 200)
cfg_timing_routed          on ``5_route.odb``: parasitics, corners, sdc, constrained and
                           exceptions PASS; slack FAIL (setup −1.762 ns in func at the
                           slow corner, 2,090 endpoints), electrical FAIL, clocks FAIL
                           on the divider's port skew in shift (1.770 ns against 1.2)
cfg_power_workload_routed  power for ``test=workload`` on ``5_route.odb``, from a copy
                           of the configuration whose workload is changed: 141.4 mW
ir-before-routed           ``scripts/ir_maps.py --at-ring`` on ``5_route.odb`` with the
                           virus activity and the extracted parasitics of
                           cfg_power_ir_routed: 143 mW in all, VDD 13.93 mV (1.29%),
                           VSS 6.73 mV (0.62%)
=========================  ===============================================================

On the RTL of this revision, cfg_function passed lock, design, bench,
coverage and goals in 60 s.

The maps ``runs/ir_before_vdd.png`` and ``runs/ir_before_vss.png`` are those
of ir-before-routed, with the sources on the ring in front of each pad. The
drop is worst on single rows between the TopMetal1 straps, next to large
clock buffers (13.9 mV around ``clkbuf_9_349`` at 1,020, 2,552 µm, beside
bank 0), rather than in the centre of the die. At 1.25 times the virus's power the worst VDD drop would be
17.4 mV (1.61%), inside the 2% limit, once the pads' stubs exist.
``analyze_power_grid`` also counts the pads' own power (4.6 mW), which
sign-off leaves out.

The bench's virus is not the power virus. The top-ranked candidate is a scan
capture cycle, which draws 1.43 times the workload's standard-cell power on the
final layout of int-2 (``runs/power_virus.rst``), and our own IR run at 1.25
times its power stands in for sign-off's ir check on it. On the routed database
the bench's ``test=virus`` takes a standard-cell power (the total less the SRAMs and the pads) of 136.2 mW against the workload's
136.6 mW, a ratio of 1.00. The clock tree takes
64.3 mW of either and the flip-flops' clock pins about 57 mW, which no data
pattern changes, so no frame stimulus comes near the capture cycle.

Results on the final layout
---------------------------

Run int-1 (``runs/integrated_first.rst``) is the first final layout. Its checks
ran one group at a time, and later in one whole run (whole1). Run int-2
(``runs/integrated_second.rst``) is the final layout of the frozen RTL, signed
off in one whole run (whole2, then whole3 with the pending list brought up to
date). On int-2 lock, design, size, bench, coverage, mutants, gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, power, ir (0.38%, 4.15 mV
at test=virus's 137.1 mW), corners, parasitics, sdc, constrained, exceptions,
goals, LVS and DRC (no marker on the kit's rules, fill and density included)
pass. Slack, clocks, electrical, antenna and routing stay open with the rows
of ``signoff/pending``.

Pending
-------

``signoff/pending`` lists what does not pass yet, with its figure and the run
that gave it.
