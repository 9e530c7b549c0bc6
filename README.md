# Cambric-MWF

Cambric-MWF is the noise-reduction chip of a binaural hearing aid. Every 1.333 ms
hop the aid's DSP sends it 128 frequency bins from four microphones over a 16-bit
source-synchronous link, and it returns 128 bins filtered by a rank-one
speech-distortion-weighted multichannel Wiener filter, with a per-bin speech
covariance and a Sherman-Morrison inverse noise covariance in block floating
point. This repository takes it from RTL to layout in IHP SG13G2: one flat level,
`mwf_chip`, with its 65-pad ring, twelve SRAMs and a 135.168 MHz core clock.

![placed chip](runs/placed.png)

The picture is the placed chip of run place-fetch (`runs/runs.rst`), at commit 2422169.

## Targets and results

| target | specification | measured | run and commit | state |
|---|---|---|---|---|
| core clock, slow corner with OCV | 7.3982 ns, WNS ≥ 0 (issue bar at placement: ≥ −0.37 ns) | WNS −1.89 ns, TNS −713 ns at placement, ideal clocks | place-fetch, 2422169 | open |
| lane cycles per bin | ≤ 96 | 96.0 (bin_cycles 96.0, one lane) | bench test=workload, 2422169 | met |
| latency, last input word to last output word | ≤ 120 µs | 82.6 µs | bench test=workload, 2422169 | met |
| cells | about 33,000 | 101,306 at synthesis, of which about 88,900 logic (12,236 ABC buffers, pads, ties and SRAMs aside), one lane | place-fetch, 2422169 | open |
| core utilization | 53% | 42.1% placed, before the tree (die 3,061.8 µm square) | place-fetch, 2422169 | open |
| clock insertion and skew | ≤ 3.5 ns, ≤ 0.6 ns | not built yet | none | open |
| IR drop at 1.25 × virus power | ≤ 2% (1.6% at the virus) | not run | none | open |
| virus power | ≥ 1.3 × workload | not run | none | open |
| DRC, LVS, seal ring and fill | clean | not run | none | open |

## What is closed and what is open

Closed: the specification and the interface specification (`doc/`), the review
table with every finding's test (`doc/design_review.rst`), the bit-exact model
and its static schedule with an independent checker (`model/`), the full-size
RTL of every unit, the top-level testbench (eleven runs, every output word
compared with the model, all passing, also from random start states), the
constraints of all four modes (the early sign-off check passes them on the
placed database), and the flow through placement with its floorplan, pad ring
and power grid.

Open, with the figures above: timing (the lane's operand fetch is the worst
path), size (the lane and its working store are several times the estimate),
scan replacement, the clock tree, routing, GDS and everything after it, and the
mutation check, whose run without mutants fails on the flattened Yosys reading
of the RTL (`signoff/pending`). The design is not signed off.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its ihp-sg13g2
platform, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator and
Python 3 with pytest. `.ci/run` installs pytest.

## Use

    make ci            # the test command: model tests, unit tests, sign-off of
                       # lock, design, bench and mutants, the flow through
                       # placement, the placed checks and signoff --early
    bash tb/run.sh     # the top-level testbench alone, about 15 s
    make cases         # schedule, microcode and testbench cases from the model
    make place         # the flow through detailed placement
    make signoff       # the whole sign-off run

`build/` holds every result and is not kept in the repository.
