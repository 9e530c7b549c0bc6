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

The picture is the final layout of run int-3b (`runs/integrated_third.rst`):
the frozen RTL of commit 4fe9e03 on the outline fixed at RTL freeze, placed by
the flow of dbaa807, with the clock trees of 75be0a4 and the ECO of 8abd205
run for one round. The whole sign-off run whole4 on that layout ends in
SIGNOFF FAIL, so the chip is not signed off: besides the open rows of
`signoff/pending`, the kit's global density rules for GatPoly and Metal2, one
undriven pin of a dead clock-mux copy, and the ir check, whose supply sources
still named the pads of the previous die, failed. The first two are now
pending rows; the sources are corrected and the ir check was run again alone
(run ir4). Its figures are in
`runs/signoff.csv` (written by `signoff run --record`), and every miss stands in
`signoff/pending`. HEAD (the commit that holds this README) differs from the
flow that made int-3b in two scripts: its clock-tree stage has the later
balance of dd600b4, and its ECO no longer moves the `rx_ready` path (cf7cb52),
since that move caused the worst misses below. No layout has been built from
HEAD yet.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV, sign-off's maximum
RC and the specified uncertainty unless a row says otherwise, on the final
layout of int-3b (sign-off run whole4) unless the run column names another.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 7.3982 ns, WNS ≥ 0 | func and bist −2.33 ns at the `rx_ready` register's D, which the ECO moved to the pad without repairing its input net; the lane's store read paths to its bank write data and operands −0.43 to −0.24 ns (5 endpoints); capture −0.43 ns on the same lane paths. The 124 lane-store misses of int-2 are gone | int-3b (whole4) | open |
| placed timing | WNS ≥ −0.37 ns (5% of the period) at placement, scan flops in | −0.042 ns with the slow corner's capacitance, the same on a clean clone | int-3, ci-6 | met |
| host link out, `rx_ready` | 9.6 ns output delay against `rx_clk` | −1.44 ns from the register, −0.46 ns from the force register (both moved to the pad by the ECO; int-2 had −0.209 ns) | int-3b (whole4) | open |
| hold and removal, fast and slow | ≥ 0 | func and bist hold met at both corners; in shift and capture the `rst_n` removal at the reset synchronizers misses by 0.75 ns (8 endpoints, slow) and the chain inputs' hold by 0.21 to 0.32 ns (3 to 17 endpoints); int-2 had −1.56 and −2.04 ns | int-3b (whole4) | open |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 95.997, one lane) | bench test=workload | met |
| latency, last input word to last output word | ≤ 120 µs | 82.7 µs | bench test=workload | met |
| core clock tree insertion | ≤ 3.5 ns from the pad | 3.431 ns slow, 1.787 ns fast (int-2: 3.528 ns) | int-3b, `make check-clock-tree` | met |
| core clock skew | ≤ 0.6 ns over every leaf of `core_clk` and `core_div2_clk` | 0.782 ns slow (the `core_div2_clk` leaves at 2.65 ns, the `core_clk` leaves 2.70 to 3.43 ns), 0.565 ns fast (int-2: 3.237 ns slow) | int-3b, `make check-clock-tree` | open |
| clock trees at sign-off | fanout ≤ 8, clock-pin slew ≤ 150 ps at typical, port registers in their window | fanout met on every clock (`rx_clk` and `spi_clk` roots split); one clock pin at 216 ps (the moved `rx_ready` register); in shift the divider register 2.69 ns from the mean against 1.2 | int-3b (whole4) | open |
| cells | planned 81,000 logic cells at one lane (first estimate about 33,000 for two lanes) | 92,243 at synthesis, of which 80,945 logic (sign-off's count) | int-2 synthesis, whole4 | met |
| die and core utilization | square die of at most 8,604,132 µm², core at 53% | 2,933.28 µm square (8,604,132 µm²); 52.27% of the core on the final layout | int-3b, `make check-utilization` | met |
| IR drop at 1.25 × virus power | ≤ 2% (21.6 mV) on VDD and on VSS | sign-off's ir at the power of test=virus on int-3b: VDD 3.6 mV (0.33%), VSS 3.2 mV (0.30%) against its 1.6% (run ir4); our own run at 1.25 × the capture virus was not measured on int-3b (its SPEF names a dead clone of the `core_div2_clk` mux so that our reader misses 4 drivers); on int-2, with our analysis aligned to sign-off's method, VDD 7.32 mV (0.68%) and VSS 8.19 mV (0.76%), no hot spot, so no local strap was needed | ir4 (int-3b), ir-correlation (int-2) | met on int-2, open on int-3b |
| virus power | ≥ 1.3 × workload | on the final netlist of int-3b a scan capture cycle ranks first (9,076.5 weighted toggles per ns against 2,460.0 for the workload); its power was not measured there (same fault); on int-2 it took 1.43 × the workload's standard-cell power | int-3b ranking, capture-power-int2 | met on int-2, open on int-3b |
| scan | 16 chains, rx_data to tx_data | 16 chains of 645 to 646 scan flops, all shift a pattern through on the final netlist; 8 capture patterns give 82,640 bits equal to the placed netlist's | int-3b | met |
| memory BIST | March C- on all twelve SRAMs over SPI on the final netlist | 12 of 12 pass (1,280 writes and 1,280 reads at each BIST port, done 24.1 µs after the request); a stuck bit and a coupling fault are each found in their SRAM alone (int-2) | int-3b, int-2 | met |
| mutants | 85% of 30, 70% of 20 in control | passes (survivors 2, 4, 90 and 98 reasoned in `doc/testbench.rst`) | int-3b (whole4) | met |
| coverage | 90% of lines and branches | 99.75% of lines, 99.05% of branches, in CI | int-3b (whole4), ci-6 | met |
| DRC, LVS, seal ring and fill | clean | the kit's decks fail two global density rules, GatPoly 14.35% (at least 15%) and Metal2 34.89% (at least 35%), and pass every other rule; LVS passes; seal ring and fill in the GDS | int-3b (whole4) | open |
| antenna | none over the ratio | 167 nets over the ratio of 200 (the three that sign-off names reach 226, 273 and 930); the ECO's one round rerouted 5,439 nets after placing its diodes | int-3b (whole4) | open |
| slew, capacitance, fanout | Liberty limits | 8 slew and 7 capacitance misses at the slow corner (the moved `rx_ready` registers' nets and a few lane store drivers); fanout met everywhere, clocks included (int-2: 186, 162 and 2) | int-3b (whole4) | open |
| netlist structure | no undriven pin | one: timing repair at the clock tree stage left a clone of the `core_div2_clk` mux with no load and its test-mode input unconnected | int-3b (whole4) | open |

## RTL freeze and outline

The RTL is frozen at commit 4fe9e03. Any later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit. The outline was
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
reasoned, scan (sixteen chains stitched by location, our own shift simulation
through every chain), and a flow from RTL to a routed, filled GDS with seal
ring on the fixed outline. The flow now times with the capacitance that
sign-off reads at each corner, and its ECO reads sign-off's extraction and
every mode's constraints, so the two agree to 0.1 ps on the same inputs
(`runs/timing_correlation.rst`). The core clock tree meets its insertion limit
and its skew at the fast corner. Our own IR analysis now follows sign-off's
method (`runs/ir_correlation.rst`). The hand-off views build with `make
views`, and the integration notes are in `doc/integration.rst`.

Open, with the figures above and the rows of `signoff/pending`: the `rx_ready`
path, which the ECO's move to the pad made worse and which needs its cells
kept at the pad from placement on; the lane's store read paths after the ECO's
reroute; the test-mode `rst_n` removal and the chain inputs' hold; 167 antenna
nets, which the ECO's one round did not close; the core clock skew at the slow
corner, set by the `core_div2_clk` leaves; the divider's port window in shift;
a dead clone of the `core_div2_clk` mux that timing repair left (HEAD's clock
tree stage no longer lets repair touch that mux), which also kept our power and
IR runs from reading int-3b's parasitics; the global GatPoly and Metal2
density, just under the kit's minimums on the smaller die; and the electrical
misses on the moved nets. The routing check's top-layer item reads the bond-pad ports on
TopMetal2 as signal nets above Metal5. That item stays open with a 'tool:' row,
and our own `make check-signal-layers` stands in: it finds no signal wire or
via above Metal5 in the final DEF.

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
                       # checks' own tests (46 minutes on a clean clone, run ci-6)
    bash tb/run.sh     # the top-level testbench alone, about 20 s
    make cases         # schedule, microcode and testbench cases from the model
    make place         # the flow through detailed placement
    make gds           # on through the tree, routing, ECO, final report and GDS
    make views         # GDS, LEF, Liberty per corner, netlist, SPEF and SDC
    make signoff       # all of it from the RTL, then the whole sign-off run and
                       # the own checks of the final layout
    make routed_image  # the picture above, from the final layout

`build/` holds every result and is not kept in the repository.
