# Cambric-MWF

Cambric-MWF is the noise-reduction chip of a binaural hearing aid. Every 1.333 ms
hop the aid's DSP sends it 128 frequency bins from four microphones over a 16-bit
source-synchronous link, and it returns 128 bins filtered by a rank-one
speech-distortion-weighted multichannel Wiener filter, with a per-bin speech
covariance and a Sherman-Morrison inverse noise covariance in block floating
point. This repository takes it from RTL to GDS in IHP SG13G2: one flat level,
`mwf_chip`, with its 65-pad ring, twelve SRAMs, one multiply-accumulate lane and
a 135.168 MHz core clock, on a 2,933.28 µm square die.

![routed chip](runs/routed.png)

## State

Release 1.0 is commit b98d54e, and its release run rel-1
(`runs/release_first.rst`, `make signoff` on a clean clone) ends in SIGNOFF
FAIL. **The chip is not signed off.**

The figures below are those of run int-18 (`runs/integrated_eighteenth.rst`):
int-17's routed layout (45b419a, whose stages through detailed routing have
the same inputs as 8f5c177's) taken on through the ECO, the finish, the GDS
and the views at 8f5c177, whose ECO is HEAD's, with `make views NUM_CORES=12`, and
then signed off at caf1d70 with `make do-signoff NUM_CORES=12`. It has the
supply stubs cut into fingers for the kit's slit rule (Slt.c), antenna diodes
at every signal input of the SRAMs and pads and at every gate that their
outputs drive, diodes on every gate within 10% of the cumulative antenna
limit, and sign-off's extra rules switched on. The ECO's fourth pass was the
first whose check on a fresh extraction found nothing, and the loop stopped
there. HEAD's flow differs from int-18's in two places: the VSS stub fingers
keep 2 µm from the VSS straps (012cb9c), and `make finish` no longer runs the
metal patch step, which left its one patch out on int-18 (13a6506).

Its sign-off run ended in **SIGNOFF FAIL** on one item: drc finds three TM1.b markers (TopMetal1 spacing, 1.64 µm) where two VSS stub fingers end 0.15 µm and 1.32 µm from VSS straps of the same net. Every other group passes but the routing tool row: slack 81 of 81 (setup +0.106 ns, hold +0.091 ns), lvs 26 of 26, the extra rules with the slit rule (Slt.c) in all six tiles, ir, electrical, clocks, the gate-level bench, rtl and mutants. Every own check passes, our antenna check on the GDS included (0 markers). 012cb9c cuts such fingers back to 2 µm from the strap; no routed layout carries that yet, and the TM1.b row stands in `signoff/pending` until one does. `runs/signoff.csv` is int-18's.

The picture above and the IR maps are int-18's.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV, sign-off's maximum
RC and the specified uncertainty unless a row says otherwise, on the final
layout of run int-18 unless a row names another run. A row that names
int-16 gives int-16's figure (int-15's database with the patch of eaddd56,
signed off at 5d84a36), where int-18 has none of its own.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 7.3982 ns, WNS ≥ 0 | +0.106 ns in func, bist and capture at the slow corner (sign-off's reports; the ECO's check after its fourth pass reads the same), on the working store's select registers | int-18 | met |
| placed timing | WNS ≥ −0.37 ns (5% of the period) at placement, scan flops in | −0.178 ns with the slow corner's capacitance on a clean clone of the RTL with C1 and C2 mended (ci-8 on the RTL before 703f5af: −0.028 ns) | ci-13 | met |
| host link out, `rx_ready` | 9.6 ns output delay against `rx_clk` | +0.164 ns from `ready_reg` at the slow corner | int-18 | met |
| hold and removal, fast and slow | ≥ 0 | +0.091 ns at the fast corner in every mode (the ECO's check and sign-off's reports); every hold, removal and recovery item passes | int-18 | met |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 95.997, one lane) | int-16, bench test=workload | met |
| latency, last input word to last output word | ≤ 120 µs | 82.7 µs | int-16, bench test=workload | met |
| core clock tree insertion | ≤ 3.5 ns from the pad | 3.335 ns slow (max RC), 1.733 ns fast (min RC) | int-18, `make check-clock-tree` | met |
| core clock skew | ≤ 0.6 ns over every leaf of `core_clk` and `core_div2_clk` | 0.569 ns slow (max RC), 0.463 ns fast (min RC) | int-18, `make check-clock-tree` | met |
| clock trees at sign-off | fanout ≤ 8, clock-pin slew ≤ 150 ps at typical, port registers in their window | 35 of 35 items met | int-18 | met |
| cells | planned 81,000 logic cells at one lane (first estimate about 33,000 for two lanes) | 92,157 at synthesis, of which 80,859 logic (sign-off's count, buffers and ties aside) | int-15 synthesis, int-16 | met |
| die and core utilization | square die of at most 8,604,132 µm², core at 53% | 2,933.28 µm square (8,604,132 µm²); 52.81% of the core on the final layout, with 5,633 antenna diodes (int-16 52.30%) | int-18, `make check-utilization` | met |
| IR drop at 1.25 × virus power | ≤ 2% (21.6 mV) on VDD and on VSS | our own run at 1.25 × the capture virus (180.3 mW of standard cells): VDD 7.25 mV (0.67%), VSS 6.56 mV (0.61%), no local strap needed; sign-off's ir passes (2 of 2) | int-18 | met |
| virus power | ≥ 1.3 × workload | scan capture cycle `capture_4` ranks first and takes 144.3 mW of standard cells, 1.48 times the workload's 97.8 mW | int-18, `make capture-power` | met |
| scan | 16 chains, rx_data to tx_data | 16 chains of 645 to 646 scan flops shift a pattern through on the final netlist; 8 capture patterns on all 16 chains give the same 82,640 bits as on the placed netlist | int-18 | met |
| memory BIST | March C- on all twelve SRAMs over SPI on the final netlist | 12 of 12 pass (1,280 writes and 1,280 reads at each BIST port); a stuck bit forced into SRAM 6 and a coupling fault into SRAM 11 are each found in their SRAM alone (`make test-gate-sims`, rel-1) | int-18, rel-1 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20 with the dropout stream's returning microphones (bench-16, on c4ce8a7's RTL, bench and cases); int-16's whole run, with the bench before them, 28 of 30 and 16 of 20; the five survivors reasoned in `doc/testbench.rst` | bench-16, int-16 | met |
| coverage | 90% of lines and branches | 99.75% of lines, 99.05% of branches | int-16, bench-16 | met |
| DRC, LVS, seal ring and fill | clean | three TM1.b markers at two VSS stub fingers (0.15 and 1.32 µm from a VSS strap; the stubs' cut of 012cb9c is on no routed layout yet); no other counted marker of the main deck, the density deck or the six tiles of the extra rules (Slt.c included); LVS 26 of 26; seal ring and fill in the GDS (`make check-views`) | int-18 | not met |
| antenna | none over the ratio | sign-off's antenna (LEF models): 1 of 1. Our `make check-antenna-gds` on the GDS, blocks' insides in, a diode counted from the metal that joins it: 0 markers (int-17: six gates at 200.0 to 200.5) | int-18 | met |
| slew, capacitance, fanout | Liberty limits | met: 37 of 37 items, clocks included | int-18 | met |
| power grid and parasitics | every supply pin on its net, every net extracted | met (grid 11 of 11, parasitics 3 of 3) | int-18 | met |
| hand-off views | each view read back within 0.05 ns | every view read back; the widest gap is `spi_miso` hold at the slow corner, 5.059 ns on the model against 5.026 ns on the layout | int-18, `make check-views` | met |

## RTL freeze and outline

The RTL is frozen at commit 4fe9e03. Any later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. Three changes
since: b9064d7 holds the clock divider in reset in test mode, for sign-off's
clocks group in rel-1 (the divider 2.369 ns from the shift port window's mean
against 1.2 ns, through its `rst_n` reset), 703f5af mends the two
crossing faults C1 and C2 of `doc/design_review.rst` (a grant seen one
`rx_clk` edge after the stop, and a soft reset that cleared the core while
the transmitter took the mixer's writes), each with a unit bench that fails
on the RTL before it, and bb70ab9 mends C3, a BIST request written with the
release of a soft reset that the core lost because the release passed four
flops and the request two (the soft reset now releases its reset
synchronizers from the register's level), with the testbench case of 7120026
that fails on the RTL before it. The outline was
set from the final layout of the frozen RTL (int-2) and is fixed in
`flow/config.mk`: a 2,933.28 µm square die with a 2,144.16 × 2,147.04 µm core
at the 393.12 µm inset. The power grid's base pitch (10 µm TopMetal1 and
TopMetal2 straps at 100.8 µm) stays as set at the floorplan.

## What is closed and what is open

Closed: the specification, the interface specification and three design reviews
with every finding's test (`doc/`), the bit-exact model and its checked static
schedule (`model/`), the full-size RTL (frozen), the top-level testbench (eleven
runs, every output word compared with the model, coverage and mutants above
their bars and in CI), the constraints of all four modes with every exception
reasoned, scan (sixteen chains stitched by location, our own shift and capture
simulations on the final netlist), the memory BIST on the final netlist, and a
flow from RTL to a routed, filled GDS with seal ring on the fixed outline. The
flow times with the capacitance that sign-off reads at each corner, and its
ECO reads sign-off's extraction and every mode's constraints
(`runs/timing_correlation.rst`). On int-18, setup, hold and removal are met
in every mode at every corner, every slew, capacitance and fanout limit is met,
`rx_ready` meets its budget, every clock item of sign-off is met, our own
clock tree checks are met at both corners, and the power virus and our own IR
drop at 1.25 times its power meet their targets with the base grid alone;
LVS matches, and our antenna check on the GDS finds no gate over the ratio.
The integration notes are in `doc/integration.rst`.

Open: drc's three TM1.b markers at two VSS stub fingers of int-18 (mended in the flow at 012cb9c, on no routed layout yet), and the routing check's top-layer item, each with its row in `signoff/pending` (see State). The chip is not signed off, since only SIGNOFF PASS is.

Weaknesses that stay: the ECO's falling-tree balance aims at the least skew
but keeps no margin below the 0.6 ns limit (0.033 ns left at the fast corner on
int-16; int-18 reads 0.463 ns); the metal patch step (`make patch`, `flow/metal_patch.tcl`,
`flow/metal_patches.txt`) holds one patch of int-15's routing and stays in the
tree outside the build and CI: `make finish` runs it at 448fcd4, whose int-16
needed it, and no longer at HEAD (int-18's build, at 8f5c177, still ran it
and left the patch out, since `_04360_` has no Metal2 there), so a notch of
the router's own is left to the DRC to show; the ECO's antenna repair reads the LEF
models, with cumulative limits 10% below the LEF's, so a gate whose ratio on
the GDS is more than a tenth above its LEF-model ratio keeps no diode (on
int-17 the gap was 0.3%: 199.5 to 199.9 against 200.0 to 200.5); the ECO's
setup repair can build a long chain of small buffers on a branch that has
slack to spare, and each short new net's estimate reads low against the
extraction (int-17's and int-18's third passes: 24 and 23 `buf_2` in series
behind `old_next_valid`, 0.33 ns below the pass's own view), so the ECO
relies on a further pass, and when six passes end with none clean the best
one goes on and sign-off's slack group fails;
the test-mode step takes a data pin only below zero
slack, so a pin that the hold repair leaves a few picoseconds above zero can
fall below it after the pass's routing (int-12's second pass,
`taken_toggle`), and the next pass must take it; and the SRAM output rule
does not bound a jump caused by coupling to a rerouted neighbour (int-11's
second pass, bank 1's `A_DOUT[9]`).

The routing check's top-layer item reads the bond-pad ports on TopMetal2 as
signal nets above Metal5. It stays open with a 'tool:' row, and our own
`make check-signal-layers` stands in: on int-18 it finds every one of the
103,086 routed signal nets on Metal5 or below in the final DEF. The item was
tried again with sign-off 1.6d on rel-1's and on int-17's layout alone
(`--only routing`), and again in the whole runs of int-7 to int-12, int-14
to int-16 and int-18, with the same result.

## Hand-off views

`make views` writes the hand-off views of the final layout into `build/views`:
the GDS with seal ring and fill, a LEF abstract, the netlist, SPEF for the max,
typical and min RC corners, a Liberty model of the chip at its pins for the
slow, typical and fast corners (each written in an OpenROAD session of its
own), and the SDC of each mode. `make check-views` reads every view back. It
holds each Liberty model to the port timing of the full layout and times the
netlist with each SDC and SPEF in OpenSTA. The views are not kept in the
repository. The integration notes (`doc/integration.rst`) describe them,
together with the pads, supplies, clocks, resets, port timing and power that a
board or a package needs.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its ihp-sg13g2
platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and Python 3 with pytest. `.ci/run` installs pytest.

## Use

    make ci            # the test command: model and unit tests, sign-off of lock,
                       # design, bench, coverage and mutants, the flow through
                       # placement, the placed checks, signoff --early, the scan
                       # shift, scan enable and four-state reset checks and the
                       # checks' own tests (30 minutes on a clean clone, run ci-8;
                       # 42 minutes in ci-13, beside a layout run)
    bash tb/run.sh     # the top-level testbench alone, about 20 s
    make cases         # schedule, microcode and testbench cases from the model
    make place         # the flow through detailed placement
    make gds           # on through the tree, routing, ECO, final report and GDS
    make views         # GDS, LEF, Liberty per corner, netlist, SPEF and SDC
    make signoff       # all of it from the RTL, then the whole sign-off run and
                       # the own checks of the final layout
    make routed_image  # the picture above, from the final layout

`build/` holds every result and is not kept in the repository.
