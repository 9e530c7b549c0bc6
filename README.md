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

The picture is the final layout of run int-4 (`runs/integrated_fourth.rst`):
the frozen RTL of commit 4fe9e03 on the outline fixed at RTL freeze, from
int-3's global placement, with the `rx_ready` output stage placed at its pad
(18b0568), the clock trees of 72eabca, the ECO of b3e1b00 and the fill of
18b0568. The whole sign-off run whole5 on that layout ends in SIGNOFF FAIL, so
the chip is not signed off. DRC (density included), LVS, antennas, the power
grid, sign-off's IR drop and every functional check pass. Setup misses by
0.43 ns on 15 lane-store endpoints and `rx_ready` by 0.068 ns, the test-mode
reset removal by 0.12 ns at the fast corner, and 12 electrical limits and one
structure item fail. The last two had no row in `signoff/pending` when the run
was made, which is why its verdict is FAIL rather than OPEN; they have rows
now. Its figures are in `runs/signoff.csv` (written by `signoff run
--record`), and every miss stands in `signoff/pending`.

HEAD (the commit that holds this README) runs the ECO in passes from a fresh
extraction (993228c), removes the tree builder's dead mux copy (4cf510e and
ade1f9f), takes antenna diodes off their nets during repair only where they
break the fanout limit (f995f43) and leaves the clock divider off the scan
chains (35fecb9). One more ECO pass on int-4's result (int-4b) cleared the
lane-store setup, the removal and the electrical misses, but lost the wires of
764 nets with antenna diodes, the fault that f995f43 mends, so its sign-off
run (whole6) is not counted (`runs/integrated_fourth.rst`). The same pass at
f995f43 (int-4c, not signed off) read setup −0.139 ns on 9 lane-store
endpoints, hold and removal met and 2 electrical misses in the ECO's check on
its own extraction. No complete layout has been built and signed off from HEAD
yet.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV, sign-off's maximum
RC and the specified uncertainty unless a row says otherwise, on the final
layout of int-4 (sign-off run whole5) unless the run column names another.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 7.3982 ns, WNS ≥ 0 | func, bist and capture −0.429 ns on 15 lane-store write-data endpoints (1.56 ns in all), where a weak gate drives a net that the ECO's last antenna passes rerouted after its repairs; the ECO's own view read them met | int-4 (whole5) | open |
| placed timing | WNS ≥ −0.37 ns (5% of the period) at placement, scan flops in | −0.028 ns with the slow corner's capacitance on a clean clone | ci-8 | met |
| host link out, `rx_ready` | 9.6 ns output delay against `rx_clk` | −0.068 ns: the 16 mA pad into 5 pF takes 3.58 ns of the 4.75 ns left after the clock uncertainty (int-2 −0.209, int-3b −1.44) | int-4 (whole5) | open |
| hold and removal, fast and slow | ≥ 0 | func and bist met; in shift and capture the `rst_n` removal at 58 bank read registers misses by 0.123 ns at the fast corner, and one chain input's hold by 0.019 ns (int-3b: −0.75 and −0.32 ns) | int-4 (whole5) | open |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 95.997, one lane) | bench test=workload | met |
| latency, last input word to last output word | ≤ 120 µs | 82.7 µs | bench test=workload | met |
| core clock tree insertion | ≤ 3.5 ns from the pad | 3.389 ns slow, 1.887 ns fast | int-4, `make check-clock-tree` | met |
| core clock skew | ≤ 0.6 ns over every leaf of `core_clk` and `core_div2_clk` | 0.948 ns slow, 0.762 ns fast: the rising leaves spread over 0.80 ns, and the `core_div2_clk` leaves come 0.32 ns before their mean | int-4, `make check-clock-tree` | open |
| clock trees at sign-off | fanout ≤ 8, clock-pin slew ≤ 150 ps at typical, port registers in their window | fanout and clock-pin slew met; in shift the divider register sits 2.41 ns from the mean against 1.2 (int-4 still has it on a chain) | int-4 (whole5) | open |
| cells | planned 81,000 logic cells at one lane (first estimate about 33,000 for two lanes) | 92,211 at synthesis, of which 80,945 logic (sign-off's count, buffers and ties aside) | whole5 | met |
| die and core utilization | square die of at most 8,604,132 µm², core at 53% | 2,933.28 µm square (8,604,132 µm²); 52.16% of the core on the final layout | int-4, `make check-utilization` | met |
| IR drop at 1.25 × virus power | ≤ 2% (21.6 mV) on VDD and on VSS | sign-off's ir at the power of test=virus (120 mW): VDD 3.80 mV (0.35%), VSS 3.23 mV (0.30%) against its 1.6%; our own run at 1.25 × the capture virus could not read int-4's parasitics (the dead mux copy's name); on int-2, with our analysis aligned to sign-off's method, VDD 7.32 mV (0.68%) and VSS 8.19 mV (0.76%), no hot spot, so no local strap was needed | whole5, ir-correlation (int-2) | met on int-2, open on int-4 |
| virus power | ≥ 1.3 × workload | a scan capture cycle ranks first on int-3b's final netlist (9,076.5 weighted toggles per ns against 2,460.0 for the workload); its power was not measured on int-4 (same fault); on int-2 it took 1.43 × the workload's standard-cell power | int-3b ranking, capture-power-int2 | met on int-2, open on int-4 |
| scan | 16 chains, rx_data to tx_data | 16 chains of 645 to 646 scan flops, all shift a pattern through on the final netlist; 8 capture patterns give 82,640 bits equal to the placed netlist's | int-4 | met |
| memory BIST | March C- on all twelve SRAMs over SPI on the final netlist | 12 of 12 pass (1,280 writes and 1,280 reads at each BIST port); a stuck bit and a coupling fault are each found in their SRAM alone (int-2) | int-4, int-2 | met |
| mutants | 85% of 30, 70% of 20 in control | passes (survivors reasoned in `doc/testbench.rst`) | int-4 (whole5) | met |
| coverage | 90% of lines and branches | passes, in CI | int-4 (whole5), ci-8 | met |
| DRC, LVS, seal ring and fill | clean | no marker in the kit's decks, density included (GatPoly and Metal2 now above their minimums, `runs/fill_density.rst`); LVS 26 of 26; seal ring and fill in the GDS | int-4 (whole5) | met |
| antenna | none over the ratio | none (183 nets before the ECO; its passes on the routed wires closed them) | int-4 (whole5) | met |
| slew, capacitance, fanout | Liberty limits | 1 slew and 11 capacitance misses at the slow corner on nets rerouted after the ECO's repairs; fanout met everywhere, clocks included | int-4 (whole5) | open |
| netlist structure | no undriven pin | one: the tree builder's copy of the `core_div2_clk` mux, left without a load and with its test-mode input open | int-4 (whole5) | open |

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
reasoned, scan (sixteen chains stitched by location, our own shift and capture
simulations on the final netlist), the memory BIST on the final netlist, and a
flow from RTL to a routed, filled GDS with seal ring on the fixed outline that
passes DRC (density included), LVS and the antenna rules. The flow times with
the capacitance that sign-off reads at each corner, and its ECO reads
sign-off's extraction and every mode's constraints, so the two agree to 0.1 ps
on the same inputs (`runs/timing_correlation.rst`). The core clock tree meets
its insertion limit. Our own IR analysis follows sign-off's method
(`runs/ir_correlation.rst`). The hand-off views build with `make views`, and
the integration notes are in `doc/integration.rst`.

Open, with the figures above and the rows of `signoff/pending`:

- `rx_ready`, 0.068 ns short in its third layout, with the pad itself taking
  3.58 ns of the 4.75 ns budget;
- setup on 15 lane-store endpoints, the test-mode removal at the fast corner
  and 12 electrical limits, on nets that the ECO's second round rerouted after
  its repairs, since it had taken every antenna diode off its net and put it
  back (mended in f995f43, and the ECO now runs further passes from a fresh
  extraction);
- the dead copy of the `core_div2_clk` mux, which also kept our power and IR
  runs from reading int-4's parasitics (removed by the flow from 4cf510e on);
- the divider's port window in shift (the flow leaves it off the chains from
  35fecb9 on);
- the core clock skew, 0.948 ns slow and 0.762 ns fast against 0.6 ns;
- `make check-views` on int-4: the slow Liberty model's `rx_ready` hold
  slack is 0.087 ns off the full layout's (4.346 against 4.259 ns), beyond
  the check's 0.05 ns; every other port and corner agrees.

The routing check's top-layer item reads the bond-pad ports on TopMetal2 as
signal nets above Metal5; it was run again on int-4 with the same result. That
item stays open with a 'tool:' row, and our own `make check-signal-layers`
stands in: it finds no signal wire or via above Metal5 in the final DEF.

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
