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

## Release 1.0

Release 1.0 is commit b98d54e. Its release run rel-1 (`runs/release_first.rst`)
is `make signoff` on a clean clone of that commit: synthesis of the frozen RTL
through the flow, the ECO, fill and seal ring, the hand-off views, the sign-off
run and our own checks, 4 h 8 min to the end of sign-off. The picture above is
its final layout. **The chip is not signed off.** The sign-off run ends in
SIGNOFF FAIL. DRC (density included), LVS, antennas, equivalence, crossings,
gate-level simulation, coverage, mutants and power pass, and so do our scan,
BIST, reset, utilization, layer, virus and IR checks. Setup, hold, removal,
`rx_ready`, three capacitance limits, the divider's port window in shift and
the core clock skew at the slow corner miss by small margins. Four groups
fail outright, each for a fault of the flow or of the pending list rather than
of the design: five ECO delay cells with open supply pins (grid, and the drop
analysis that could not run), a pending row for a miss that the run no longer
has (structure), and figures that were not recorded (record). The figures
below are rel-1's unless a row names another run, and `runs/signoff.csv` holds
them (a second sign-off run with `--record` on the same layout).

HEAD (the commit that holds this README) carries the fixes found by rel-1 and
the runs since, none of them yet in a signed-off layout:

- the ECO connects the supplies of cells marked dont_touch and stops if a
  supply pin stays open, and `make signoff` records its figures;
- placement rebuilds the `rx_ready` output stage as a NAND and a
  pad-driving inverter (64146dc), whose cells now get their supplies before
  they are marked dont_touch (b9064d7);
- the RTL holds the clock divider in reset while `test_mode` is high
  (b9064d7), so that sign-off no longer counts it as a port register on the
  `rst_n` path in shift (rel-1: 2.369 ns from the mean against 1.2 ns);
- the ECO estimates the nets that it changes with the corner's capacitance
  factor and a calibration from rel-1's extraction (4439b97), balances the
  divider (946a407) and the falling-edge tree (34d5c67) on its extracted
  arrivals, and gives reset pins and chain-input scan data pins in the test
  modes delay cells that keep setup in every scene (bd3218c, fec642e);
- nets that share an instance's name are renamed before a netlist is
  written (d7b068e), since Verilator stops on them.

Run int-6 (`runs/integrated_sixth.rst`) took these through routing and the
ECO on a clean clone. It has no whole sign-off: its first ECO was stopped for a
fault of the new test-mode step and its second crashed in the router on a
cell of its second round (both mended, in bd3218c and fec642e), and the
third ran one pass (`make do-eco ECO_PASSES=1`), so that its check could be
read before this README was written. On that pass's own extraction: setup -0.095 ns at
one endpoint (rel-1's first pass: -0.274 ns at 8), `rx_ready` +0.099 ns
(rel-1: -0.053 ns at sign-off), hold -0.242 ns fast at the chain inputs'
scan data pins in shift, where no delay fits the setup that func times on
the same pins, test-mode removal -0.147 ns slow from `spi_cs_n` at the SPI registers, and 3
slew and 6 capacitance misses at the slow corner. A partial sign-off on
int-6's layout (parasitics, slack, clocks, electrical, grid, ir) read the
same slack figures to the picosecond, so the flow's check and sign-off now
agree. It met the clock groups, the divider's shift window included, the
grid and the drop (3.82 mV, 0.35% at the virus's power), and found one net
with no wire, a repair buffer whose only loads are antenna diodes. Our checks on int-6: utilization
52.44%, scan enable, clock-pin slew and scan shift pass; skew 0.562 ns slow
passes, but 0.617 ns fast and an insertion of 3.594 ns at slow do not. int-6's
figures are not in the table below, which stays rel-1's.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV, sign-off's maximum
RC and the specified uncertainty unless a row says otherwise, on the final
layout of the release run rel-1.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 7.3982 ns, WNS ≥ 0 | func, bist and capture −0.113 ns on 4 lane load-data endpoints (0.327 ns in all); the ECO's last routing of nets with antenna diodes moved them after its repairs | rel-1 | open |
| placed timing | WNS ≥ −0.37 ns (5% of the period) at placement, scan flops in | −0.028 ns with the slow corner's capacitance on a clean clone | ci-8 | met |
| host link out, `rx_ready` | 9.6 ns output delay against `rx_clk` | −0.053 ns, the 16 mA pad into 5 pF taking 3.58 ns of the 4.75 ns left (int-2 −0.209, int-3b −1.44, int-4 −0.068); the rebuilt output stage read +0.140 ns in int-5 on the ECO's extraction | rel-1, int-5 | open |
| hold and removal, fast and slow | ≥ 0 | func and bist met; in shift the chain input `rx_data[2]` misses hold by 0.155 ns fast and 0.068 ns typical (4 endpoints), and the `rst_n` removal by 0.077 ns fast at 22 receiver registers in shift and capture | rel-1 | open |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 95.997, one lane) | rel-1, bench test=workload | met |
| latency, last input word to last output word | ≤ 120 µs | 82.7 µs | rel-1, bench test=workload | met |
| core clock tree insertion | ≤ 3.5 ns from the pad | 3.333 ns slow, 1.821 ns fast | rel-1, `make check-clock-tree` | met |
| core clock skew | ≤ 0.6 ns over every leaf of `core_clk` and `core_div2_clk` | 0.628 ns slow (a falling-edge SRAM input register at 2.705 ns to a lane register at 3.333 ns), 0.541 ns fast; int-4 0.948 and 0.762 ns | rel-1, `make check-clock-tree` | open |
| clock trees at sign-off | fanout ≤ 8, clock-pin slew ≤ 150 ps at typical, port registers in their window | fanout and clock-pin slew met; in shift the clock divider sits 2.37 ns from the mean against 1.2, a port register through its `rst_n` reset | rel-1 | open |
| cells | planned 81,000 logic cells at one lane (first estimate about 33,000 for two lanes) | 92,211 at synthesis, of which 80,945 logic (sign-off's count, buffers and ties aside) | rel-1 | met |
| die and core utilization | square die of at most 8,604,132 µm², core at 53% | 2,933.28 µm square (8,604,132 µm²); 52.18% of the core on the final layout | rel-1, `make check-utilization` | met |
| IR drop at 1.25 × virus power | ≤ 2% (21.6 mV) on VDD and on VSS | our own run at 1.25 × the capture virus (180.5 mW of standard cells): VDD 7.36 mV (0.68%), VSS 6.74 mV (0.62%), no hot spot, so no local strap was needed; sign-off's ir could not run on rel-1 (five cells with open supply pins) and passed on int-4 (VDD 3.80 mV, VSS 3.23 mV at test=virus's power) | rel-1, int-4 (whole5) | met by our run, open at sign-off |
| virus power | ≥ 1.3 × workload | scan capture cycle `capture_4` ranks first and takes 145.1 mW of standard cells, 1.48 times the workload's 97.8 mW | rel-1, `make capture-power` | met |
| scan | 16 chains, rx_data to tx_data | 16 chains of 645 to 646 scan flops shift a pattern through on the final netlist; one capture pattern per chain gives the same response as on the placed netlist | rel-1 | met |
| memory BIST | March C- on all twelve SRAMs over SPI on the final netlist | 12 of 12 pass (1,280 writes and 1,280 reads at each BIST port); a stuck bit forced into SRAM 6 and a coupling fault into SRAM 11 are each found in their SRAM alone (`make test-gate-sims`) | rel-1 | met |
| mutants | 85% of 30, 70% of 20 in control | passes (survivors reasoned in `doc/testbench.rst`) | rel-1 | met |
| coverage | 90% of lines and branches | passes, in CI | rel-1, ci-8 | met |
| DRC, LVS, seal ring and fill | clean | no marker in the kit's decks, density included; LVS 26 of 26; seal ring and fill in the GDS | rel-1 | met |
| antenna | none over the ratio | none | rel-1 | met |
| slew, capacitance, fanout | Liberty limits | 3 capacitance misses at the slow corner (SRAM `A_DOUT` pins up to 68.8 fF against 64); slew and fanout met everywhere, clocks included | rel-1 | open |
| power grid | every supply pin on its net | 10 supply pins of five ECO delay cells on no net (mended in the ECO at HEAD) | rel-1 | open |
| netlist structure | no undriven pin | clean; the run failed the group only for a pending row left from int-4 | rel-1 | met |

## RTL freeze and outline

The RTL is frozen at commit 4fe9e03. Any later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. One change
since: b9064d7 holds the clock divider in reset in test mode, for sign-off's
clocks group in rel-1 (the divider 2.369 ns from the shift port window's mean
against 1.2 ns, through its `rst_n` reset). The outline was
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
passes DRC (density included), LVS and the antenna rules from a clean
checkout. The flow times with the capacitance that sign-off reads at each
corner, and its ECO reads sign-off's extraction and every mode's constraints
(`runs/timing_correlation.rst`). The core clock tree meets its insertion
limit. The power virus and our own IR drop at 1.25 times its power meet their
targets on the release layout, with the base grid alone. The hand-off views
build with `make views`, and the integration notes are in
`doc/integration.rst`.

Open, with the figures above and the rows of `signoff/pending`:

- setup on 4 lane load-data endpoints, the chain-input hold and the `rst_n`
  removal in the test modes, and 3 capacitance limits, all within 0.16 ns or
  5 fF. The ECO's own view read them met: its estimates of the nets that it
  changes read about 11% less wire capacitance than the extraction after it
  (calibrated at HEAD). On four chain inputs, the scan data pin that needs
  delay for hold in shift is also timed in func against the link's input
  budget, and in int-6 no delay cell fitted both;
- `rx_ready`, 0.053 ns short in its fourth layout, with the pad itself taking
  3.58 ns of the 4.75 ns budget (the rebuilt output stage of HEAD is not yet
  signed off);
- the clock divider's port window in shift, where it counted as a port
  register through its `rst_n` reset (the RTL holds it in reset in test mode
  at HEAD, and int-6's partial sign-off meets every clock item);
- the core clock skew at the slow corner, 0.628 ns against 0.6 ns. On
  int-6's ECO result the falling-tree balance of HEAD gives 0.562 ns slow,
  but 0.617 ns fast and an insertion of 3.594 ns at slow on falling-edge
  SRAM input registers (limit 3.5 ns): it weighs skew alone;
- the five ECO cells with open supply pins, which kept sign-off's drop
  analysis from running (mended at HEAD: int-6's grid passes);
- a repair buffer left driving antenna diodes alone, whose net no ECO round
  routes (int-6's parasitics group: one net without parasitics);
- `make check-views`: the slow Liberty model's `rx_ready` hold slack is
  0.070 ns off the full layout's (4.332 against 4.262 ns), beyond the check's
  0.05 ns; every other port and corner agrees.

The routing check's top-layer item reads the bond-pad ports on TopMetal2 as
signal nets above Metal5; it was run again on rel-1 with the same result. That
item stays open with a 'tool:' row, and our own `make check-signal-layers`
stands in: it finds no signal wire or via above Metal5 in the final DEF. The
item was tried again with sign-off 1.6d on rel-1's layout after the tool's
notice of changes (`signoff run --only routing`), and is still open for the
same reason.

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
                       # checks' own tests (30 minutes on a clean clone, run ci-8)
    bash tb/run.sh     # the top-level testbench alone, about 20 s
    make cases         # schedule, microcode and testbench cases from the model
    make place         # the flow through detailed placement
    make gds           # on through the tree, routing, ECO, final report and GDS
    make views         # GDS, LEF, Liberty per corner, netlist, SPEF and SDC
    make signoff       # all of it from the RTL, then the whole sign-off run and
                       # the own checks of the final layout
    make routed_image  # the picture above, from the final layout

`build/` holds every result and is not kept in the repository.
