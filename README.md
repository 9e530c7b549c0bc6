# Cambric-MWF

Cambric-MWF is the noise-reduction chip of a binaural hearing aid. Every 1.333 ms
hop the aid's DSP sends it 128 frequency bins from four microphones over a 16-bit
source-synchronous link, and it returns 128 bins filtered by a rank-one
speech-distortion-weighted multichannel Wiener filter, with a per-bin speech
covariance and a Sherman-Morrison inverse noise covariance in block floating
point. This repository takes it from RTL to GDS in IHP SG13G2: one flat level,
`mwf_chip`, with its 65-pad ring, twelve SRAMs, one multiply-accumulate lane and
a 135.168 MHz core clock.

![routed chip](runs/routed.png)

The picture is the final layout of run int-2 (`runs/runs.rst`,
`runs/integrated_second.rst`): the frozen RTL of commit 4fe9e03, the flow of
that commit with the ECO fix of 9f60d49 and the fill of a443926, signed off in
one whole run (whole2, repeated as whole3 with the pending list of c004ce6).
The chip is not signed off: whole3 ends in SIGNOFF OPEN, every miss on the
list of `signoff/pending`, and `runs/signoff.csv` holds its main figures
(written by `signoff run --record`).

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the specified
uncertainty unless a row says otherwise.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 7.3982 ns, WNS ≥ 0 | −0.515 ns at sign-off on 124 lane store endpoints (a one-hot write enable across its entry), in func, bist and capture; the flow's own extracted timing reads them as met | int-2 (whole2) | open |
| placed timing | WNS ≥ −0.37 ns (5% of the period) at placement, scan flops in | +0.044 ns, the same on a clean clone | place-lane3, ci-4 | met |
| host link out, `rx_ready` | 9.6 ns output delay against `rx_clk` | −0.209 ns (the 16 mA pad takes most of the 4.75 ns left to the chip) | int-2 (whole2) | open |
| hold, fast and slow | ≥ 0 | functional hold −0.042 ns fast at one input (`rx_data[12]`); in shift and capture the `rst_n` removal misses by 1.56 ns and the chain inputs' hold by 2.04 ns | int-2 (whole2) | open |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 95.997, one lane) | bench test=workload | met |
| latency, last input word to last output word | ≤ 120 µs | 82.7 µs | bench test=workload | met |
| core clock tree insertion | ≤ 3.5 ns from the pad | 3.528 ns slow at two falling-edge SRAM input registers, 1.935 ns fast | int-2 | open |
| core clock skew | ≤ 0.6 ns | 3.237 ns slow over every sink; rising-edge sinks 2.307 ns with the divider clocked near the pad, falling-edge sinks 0.474 ns | int-2 | open |
| cells | about 33,000 | 92,243 at synthesis, of which 80,945 logic (sign-off's count), one lane | int-2 (whole2) | far over the estimate |
| core utilization | 53% | 47.05% on the final layout (die 3,061.8 µm square); 53% needs a die of 2,933.28 µm square | int-2 | open |
| IR drop at 1.25 × virus power | ≤ 2% | own run at 1.25 × the scan-capture virus on the final layout: VDD 2.24% (24.2 mV) at one clock buffer beside the north-east SRAM, VSS 1.10%; sign-off at test=virus's power: 0.38% | ir-capture-int2, int-2 (whole2) | open |
| virus power | ≥ 1.3 × workload | the top-ranked candidate, a scan capture cycle, takes 1.43 × the workload's standard-cell power on the final layout; the bench's test=virus, which sign-off's power check runs, 1.00 × | capture-power-int2 | met by the capture virus |
| scan | 16 chains, rx_data to tx_data | 16 chains of 645 to 646 scan flops, all shift a pattern through on the final netlist | int-2 | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | int-2 (whole2) | met |
| coverage | 90% of lines and branches | 99.75% of lines, 99.05% of branches, in CI | int-2 (whole2), ci-4 | met |
| DRC, LVS, seal ring and fill | clean | DRC: no marker on the kit's decks, density included; LVS passes; seal ring and fill in the GDS | int-2 (whole2) | met |
| antenna | none over the ratio | 18 nets, worst 272 against 200 | int-2 (whole2) | open |
| slew, capacitance, fanout | Liberty limits | 186 slew and 162 capacitance misses at the slow corner; the rx_clk and spi_clk tree roots drive 32 and 16 against 8 | int-2 (whole2) | open |

## RTL freeze

The RTL is frozen at commit 4fe9e03. Any later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. The die is to be
set from the outline above (2,933.28 µm square, die_area_um2 8,604,132, core
2,144.16 × 2,147.04 µm at the 393.12 µm inset, from `scripts/utilization.tcl`
on int-2); that layout has not been built yet.

## What is closed and what is open

Closed: the specification, the interface specification and three design reviews
with every finding's test (`doc/`), the bit-exact model and its checked static
schedule (`model/`), the full-size RTL (frozen), the top-level testbench (eleven
runs, every output word compared with the model, coverage and mutants above
their bars and in CI), the constraints of all four modes with every exception
reasoned, scan (sixteen chains stitched by location, our own shift simulation
through every chain), and a flow from RTL to a routed, filled GDS with seal
ring: pad ring, power grid joined to the supply pads, clock trees, global and
detailed routing with no overflow and no router violations, a scripted ECO
stage on the routed database, and a whole sign-off run in one piece. On the
final layout DRC, LVS, gatesim, equivalence, the RTL comparison, crossings,
structure, placement, grid, power, ir at test=virus's power, corners,
parasitics, the SDC checks and exceptions pass, and the placed timing meets its
bar.

Open, with the figures above and the rows of `signoff/pending`: the lane store
setup miss at sign-off; `rx_ready` against its output budget; the test-mode
`rst_n` removal and the chain inputs' hold; slew, capacitance and fanout (an ECO
that repaired them broke setup, `runs/eco_electrical.rst`); 18 antenna nets;
the falling-edge SRAM input registers, which put the core tree's insertion and
skew over their limits at the slow corner; our own IR drop at 1.25 times the
capture virus, over 2% at one spot; the die, larger than 53% utilization needs;
and the cell count, about 2.5 times the estimate at one lane.

The sign-off's routing check reads the bond-pad ports on TopMetal2 as signal
nets above Metal5. That item stays open with a 'tool:' row, and our own
`make check-signal-layers` stands in: it finds no signal wire or via above
Metal5 in the final DEF.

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
                       # checks' own tests (28 minutes on a clean clone, run ci-5)
    bash tb/run.sh     # the top-level testbench alone, about 20 s
    make cases         # schedule, microcode and testbench cases from the model
    make place         # the flow through detailed placement
    make gds           # on through the tree, routing, ECO, final report and GDS
    make views         # GDS, LEF, Liberty per corner, netlist, SPEF and SDC
    make signoff       # all of it from the RTL, then the whole sign-off run and
                       # the own checks of the final layout
    make routed_image  # the picture above, from the final layout

`build/` holds every result and is not kept in the repository.
