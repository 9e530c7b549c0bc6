Placement at one lane
=====================

``make place`` at one lane with the shared rotating working store, die 3,061.8 µm,
before the microwords were fetched a step ahead. Synthesis gave 137,021 cells, of
which 37,873 are ABC buffers (removed at the floorplan) and 65 pads, so about
99,000 logic cells. From ``3_detailed_place.rpt`` and ``scripts/check_placed.tcl``
(slow corner, placement parasitics, ideal clocks)::

    tns max -2244.84
    wns max -7.09
    INFO setup_core_clk               -7.089 ns
    INFO setup_rx_clk                 0.288 ns
    INFO setup_spi_clk                46.918 ns
    INFO setup_core_div2_clk          5.829 ns
    INFO setup_tx_clk                 -0.379 ns

``scripts/check_floorplan.tcl`` on the same database passed pads, macros,
channels (100.5 µm), keep-outs, utilization (46.9%) and spine density (35.1%).
It failed on scan flops (none: scan_replace is not run, see signoff/pending)
and on 42,608 open supply pins of the repair buffers, which the flow now
connects after detailed placement (checked on a copy of this database: none
left). ``signoff run --early`` on it passed lock, sdc, constrained and
exceptions in all four modes.

The worst ``core_clk`` path is still the lane's operand fetch (microcode, merge,
rotation adder, read multiplexer), which misses by 7 ns at placement and is the
next RTL change. ``tx_clk`` misses by 0.38 ns on its output ports.

After the fetch a step ahead
----------------------------

The same flow from a clean clone of commit 2422169 by ``.ci/run``. Synthesis
gave 101,306 cells, 12,236 of them ABC buffers; placement repair left::

    tns max -713.11
    wns max -1.89
    INFO setup_core_clk               -1.886 ns
    INFO setup_rx_clk                 0.348 ns
    INFO setup_spi_clk                45.945 ns
    INFO setup_core_div2_clk          4.422 ns
    INFO setup_tx_clk                 0.027 ns

==================  ===========  ===========
figure              place-1lane  place-fetch
==================  ===========  ===========
WNS core_clk        −7.09 ns     −1.89 ns
TNS                 −2,245 ns    −713 ns
cells at synthesis  137,021      101,306
utilization placed  46.9%        42.1%
spine density       35.1%        33.9%
==================  ===========  ===========

The floorplan check passed 32 of 33 items there (scan flops are open), and
``signoff run --early`` passed lock, sdc, constrained and exceptions. The bar
of −0.37 ns at placement is not reached yet.
