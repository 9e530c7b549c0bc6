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

**The table's layout figures below are int-12's, of the RTL before 703f5af.**
That commit mends two crossing faults in the RTL (C1 and C2 of
`doc/design_review.rst`). The first finished layout of the current RTL is run
int-14 (`runs/integrated_fourteenth.rst`: `make signoff NUM_CORES=12
ECO_PASSES=3` on a clean clone of af47087, with the ECO of 46c5f01). Its
sign-off run ends in **SIGNOFF FAIL**: 26 groups pass (electrical, DRC, LVS
26 of 26, antenna, grid, ir, crossings, equivalence, gate-level bench,
coverage and mutants among them); slack fails on setup −0.004 ns at
`u_link_rx/data_reg[4]` from `rx_data[4]` (hold +0.008 ns); clocks fails on
clock-pin slew 178.58 ps against 150 ps at the typical corner at 2 of 10,359
clock pins; routing is open on its 'tool:' row. The slack and clocks rows of
`signoff/pending` were written after that run began; a run of those two
groups alone with them (`--only slack,clocks` on int-14's layout) gives OPEN
for both, and no whole run with the committed rows was made. Every own check
passes on int-14: insertion 3.273 ns slow, skew 0.553 ns slow and 0.591 ns
fast, utilization 52.54%, scan shift and capture on all 16 chains, BIST 12 of
12, virus 1.47 times the workload, IR drop 6.98 mV on VDD and 6.51 mV on VSS.
`runs/routed.png`, the IR maps and `runs/signoff.csv` are int-14's.
int-13 (`runs/integrated_thirteenth.rst`) left no database. The latest completed layout is run int-12
(`runs/integrated_twelfth.rst`), whose figures fill the table below: `make
signoff NUM_CORES=8` on a clean clone of 168e04f, which ran to its own end
with no make error in its log. Its sign-off run read the pending rows of
d221455, which take out the slack row after the ECO's last check found
nothing left, so int-12 is what a clean checkout of d221455 builds. The
picture above is int-12's final layout.

int-12's sign-off run ends in SIGNOFF OPEN, which leaves the chip not signed
off. 28 groups pass: setup, hold and removal in every mode at both corners
(slack), electrical, DRC (density included), LVS, antennas, parasitics, the
grid, the drop, clocks, crossings, equivalence, the gate-level bench,
coverage and mutants among them. One group is open, on the one row of
`signoff/pending`: the routing check's top-layer item, a 'tool:' row (below).

Our own checks all pass on int-12 in the same `make signoff`; the clock-path
slew script finds no clock-path limit in the SDC to hold to, and clock-pin
slew at the typical corner is held by sign-off's clocks group, which passes.
HEAD adds to d221455 the RTL mends of 703f5af with their unit benches, the
ECO's reset of the timer's arrivals before its electrical repair (af47087),
documents and records.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV, sign-off's maximum
RC and the specified uncertainty unless a row says otherwise, on the final
layout of run int-12 (`make signoff` on a clean clone of 168e04f, pending
rows of d221455) unless a row names another run.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 7.3982 ns, WNS ≥ 0 | +0.106 ns in func, bist and capture (int-11 +0.136 ns, rel-1 −0.113 ns) | int-12 | met |
| placed timing | WNS ≥ −0.37 ns (5% of the period) at placement, scan flops in | −0.178 ns with the slow corner's capacitance on a clean clone of the current RTL (ci-8 on the RTL before 703f5af: −0.028 ns) | ci-13 | met |
| host link out, `rx_ready` | 9.6 ns output delay against `rx_clk` | +0.101 ns (int-11 +0.098, rel-1 −0.053, int-2 −0.209) | int-12 | met |
| hold and removal, fast and slow | ≥ 0 | +0.008 ns at the fast corner in shift and capture (`u_link_rx/in_frame`), +0.059 ns in func and bist; removal met in every mode (int-11 −0.004 ns at `u_link_rx/taken_toggle`) | int-12 | met |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 95.997, one lane) | int-12, bench test=workload | met |
| latency, last input word to last output word | ≤ 120 µs | 82.7 µs | int-12, bench test=workload | met |
| core clock tree insertion | ≤ 3.5 ns from the pad | 3.431 ns slow, 1.952 ns fast (int-6 3.594 ns slow) | int-12, `make check-clock-tree` | met |
| core clock skew | ≤ 0.6 ns over every leaf of `core_clk` and `core_div2_clk` | 0.443 ns slow, 0.487 ns fast (rel-1 0.628 and 0.541 ns) | int-12, `make check-clock-tree` | met |
| clock trees at sign-off | fanout ≤ 8, clock-pin slew ≤ 150 ps at typical, port registers in their window | 35 of 35 items met, the divider's shift window included | int-12 | met |
| cells | planned 81,000 logic cells at one lane (first estimate about 33,000 for two lanes) | 92,212 at synthesis, of which 80,946 logic (sign-off's count, buffers and ties aside) | int-12 | met |
| die and core utilization | square die of at most 8,604,132 µm², core at 53% | 2,933.28 µm square (8,604,132 µm²); 52.44% of the core on the final layout | int-12, `make check-utilization` | met |
| IR drop at 1.25 × virus power | ≤ 2% (21.6 mV) on VDD and on VSS | our own run at 1.25 × the capture virus (179.6 mW of standard cells): VDD 7.17 mV (0.66%), VSS 6.42 mV (0.59%), no hot spot, so no local strap was needed; sign-off's ir at test=virus's power: VDD 3.82 mV, VSS 3.14 mV | int-12 | met |
| virus power | ≥ 1.3 × workload | scan capture cycle `capture_4` ranks first and takes 143.7 mW of standard cells, 1.48 times the workload's 96.8 mW | int-12, `make capture-power` | met |
| scan | 16 chains, rx_data to tx_data | 16 chains of 645 to 646 scan flops shift a pattern through on the final netlist; one capture pattern per chain gives the same response as on the placed netlist | int-12 | met |
| memory BIST | March C- on all twelve SRAMs over SPI on the final netlist | 12 of 12 pass (1,280 writes and 1,280 reads at each BIST port); a stuck bit forced into SRAM 6 and a coupling fault into SRAM 11 are each found in their SRAM alone (`make test-gate-sims`, rel-1) | int-12, rel-1 | met |
| mutants | 85% of 30, 70% of 20 in control | passes (survivors reasoned in `doc/testbench.rst`) | int-12 | met |
| coverage | 90% of lines and branches | passes, in CI | int-12, ci-13 | met |
| DRC, LVS, seal ring and fill | clean | the kit's main and density rules find no marker; the kit's extra rules were not run (`[decks] extra_rules = false`, as sign-off's release does above 10,000 cells); LVS 26 of 26; seal ring and fill in the GDS | int-12 | met |
| antenna | none over the ratio | none | int-12 | met |
| slew, capacitance, fanout | Liberty limits | met: no slew, capacitance or fanout miss, clocks included (int-10: bank 1's SRAM output `A_DOUT[41]` at 65.4 fF against 64) | int-12 | met |
| power grid and parasitics | every supply pin on its net, every net extracted | met | int-12 | met |
| hand-off views | each view read back within 0.05 ns | every view read back; the slow model's `spi_miso` hold 5.005 ns against 4.973 ns on the layout, the widest gap (rel-1: 0.070 ns apart) | int-12, `make check-views` | met |

## RTL freeze and outline

The RTL is frozen at commit 4fe9e03. Any later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. Two changes
since: b9064d7 holds the clock divider in reset in test mode, for sign-off's
clocks group in rel-1 (the divider 2.369 ns from the shift port window's mean
against 1.2 ns, through its `rst_n` reset), and 703f5af mends the two
crossing faults C1 and C2 of `doc/design_review.rst` (a grant seen one
`rx_clk` edge after the stop, and a soft reset that cleared the core while
the transmitter took the mixer's writes), each with a unit bench that fails
on the RTL before it. The outline was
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
flow from RTL to a routed, filled GDS with seal ring on the fixed outline that
passes DRC (density included), LVS and the antenna rules. The flow times with
the capacitance that sign-off reads at each corner, and its ECO reads
sign-off's extraction and every mode's constraints
(`runs/timing_correlation.rst`). On int-12, built by `make signoff` from a
clean clone, setup, hold and removal are met in every mode at both corners,
every slew, capacitance and fanout limit is met, the core clock tree meets its
insertion and skew limits, `rx_ready` meets its budget, every clock item of
sign-off is met, and the power virus and our own IR drop at 1.25 times its
power meet their targets with the base grid alone. The hand-off views build
with `make views` and every one reads back within its tolerance, and the
integration notes are in `doc/integration.rst`.

Open, with the figures above and the row of `signoff/pending`:

- the routing check's top-layer item, a 'tool:' row (below). It is the only
  item that keeps int-12's sign-off run from SIGNOFF PASS, and the chip is
  not signed off while it stands.

The hold miss of int-11 (`u_link_rx/taken_toggle`, −0.004 ns) is gone on
int-12: from 6213dc2 the ECO's test-mode delay step, which works on the
extracted view after the repairs, also takes a data pin that still misses
hold, and int-12's third pass gave that pin a delay cell. The capacitance
misses of int-8 to int-10 are gone as well: the ECO keeps the diodes of nets
near their limits for the repair (3327b14) and buffers every SRAM output above
80% of its 64 fF limit (2012da6).

Weaknesses that stay, each written down in `runs/integrated_twelfth.rst`:
the test-mode step takes a data pin only below zero slack, so a pin that the
hold repair leaves a few picoseconds above zero can fall below it after the
pass's routing (int-12's second pass, `taken_toggle`), and the next pass must
take it; and the SRAM output rule does not bound a jump caused by coupling
to a rerouted neighbour (int-11's second pass, bank 1's `A_DOUT[9]`). In both
runs a later pass cleared the miss, within the four passes that `make
signoff` allows.

The routing check's top-layer item reads the bond-pad ports on TopMetal2 as
signal nets above Metal5. It stays open with a 'tool:' row, and our own
`make check-signal-layers` stands in: on int-12 it finds every one of the
103,376 routed signal nets on Metal5 or below in the final DEF. The item was
tried again with sign-off 1.6d on rel-1's layout, and again in the whole runs
of int-7 to int-12, with the same result.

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
