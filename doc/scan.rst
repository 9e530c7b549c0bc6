Scan
====

Every flip-flop of the chip is a scan flop (``sg13g2_sdfrbpq_1``), and all but
one are on one of sixteen chains. Chain *c* enters on ``rx_data[c]`` and leaves on
``tx_data[c]``. With ``test_mode`` high every register runs on ``clk`` and every
reset comes straight from ``rst_n``, and ``scan_en`` then selects shift. The
chains are built by the flow, not in the RTL: the RTL only provides the output
muxes in front of the ``tx_data`` pads.

The clock divider register (``u_core/u_clock_reset/divider``) is the one flop
left off the chains. Its clock is taken about 2.7 ns ahead of the other
``core_clk`` registers so that the ``core_div2_clk`` registers meet the
``core_clk`` leaves, and on a chain it would be a port register in shift, far
outside sign-off's window around the mean clock arrival (2.69 ns against 1.2 ns
in run int-3b). Its ``SCE`` and ``SCD`` are tied low (``scan_divider_tie``).
Taking it off the chains did not bring it into the window: in the release run
rel-1 sign-off still counted it as a port register in shift (2.37 ns from the
mean), through its ``rst_n`` reset, which the test modes take straight from
the pad. Since then the RTL holds the divider in reset while ``test_mode`` is
high (its reset is the core's hard reset and not ``test_mode``), so in both
test modes it stays cleared, its output ``div2_phase`` is low, and no path
from ``rst_n`` reaches it.

Pins in test mode
-----------------

==============  ======================================================
pin             shift
==============  ======================================================
``test_mode``   1
``scan_en``     1 (0 for the capture pulses)
``clk``         25 MHz, rising edge at the start of each tester cycle
``rst_n``       1
``spi_cs_n``    0, since the SPI transaction registers are cleared
                while it is high
``rx_data[c]``  scan in of chain *c*, changed 16 ns after a rising edge
``tx_data[c]``  scan out of chain *c*, strobed 24 ns after a rising edge
==============  ======================================================

``rx_clk``, ``spi_sclk``, ``spi_mosi`` and ``rx_sof`` are not used in shift.
Each ``tx_data`` bit leaves through ``g_scan[c].u_scan_mux``, whose select is
``test_mode & scan_en``. The flops themselves take ``scan_en`` straight from its
pad, so that the flow can time and repair the shift paths (see
*Timing constraints*).

How the chains are built
------------------------

The flow does it in two hooks, and both find their objects by query.

1. At the end of the floorplan, before the power grid, ``flow/scan_replace.tcl``
   swaps every flop for its scan twin with OpenROAD's ``scan_replace``, which
   keeps the instance name and the nets. It must run before the grid, because
   it stops on this kit once the grid exists. It makes new instances, so every
   exception that named a flop loses its object. The hook therefore clears the
   timer's constraints and reads the flow's SDC again. The floorplan SDC then
   holds the same 23 exceptions as the synthesis SDC, plus the four of the
   scan paths.
2. After global placement, ahead of the placement repair, ``flow/scan_stitch.tcl``
   stitches the chains by location. Global placement without the pads, where
   such a hook usually sits, is skipped in this flow because the pad ring
   places every pin. The placement repair that follows buffers the enable net
   and any long chain net.

The stitching sorts the flops by height and cuts them into sixteen bands of
equal count, chain 0 at the south edge. Inside a band the flops are ordered by
clock, and each clock group is swept in a few sub-rows from west to east. Chain
*c* always ends on the output register of ``tx_data[c]`` (``tx_data_reg[c]``),
whose output then stays on its own mux. A longer net there costs the
``tx_data`` port paths, which have little margin.

=====  ===================================  ================================
order  group                                clock in shift
=====  ===================================  ================================
1      falling-edge flops (SRAM ``port_*``  ``clk``, inverted beside each
       and ``test_*`` registers)            SRAM
2      receive domain                       ``clk`` through the ``rx_clk`` mux
3      core domain                          ``clk``
4      SPI domain                           ``clk`` through the ``spi_sclk``
                                            mux
5      link output domain                   ``clk`` through the divider mux
6      ``tx_data_reg[c]``                   ``clk`` through the divider mux
=====  ===================================  ================================

Three rules keep the chains shifting correctly:

- A falling-edge flop never follows a rising-edge flop. It would take the
  value that its predecessor took half a cycle before, so the two could never
  hold different bits. The other way round, a rising flop after a falling one
  gets half a cycle of hold margin, like a lockup latch.
- Between two rising groups on different clock trees a lockup latch
  (``sg13g2_dllrq_1``, reset tied high) is put in, transparent while the
  launching clock is low. It holds the bit for half a shift period, so the
  skew between the trees does not matter. The latches are named
  ``scan_lockup_<chain>_<n>``.
- A synchronizer's first stage (``sync_stage1``) is always followed by its own
  second stage, so its output still goes nowhere else and no chain ends on it.

A bit applied to a chain is taken by a falling flop half a cycle later and by a
rising flop a cycle later. Each step between flops of the same edge adds a
cycle, and each step from a falling to a rising flop half a cycle. A chain of
*n* flops therefore returns its bits after *n* shift cycles, or *n* − 1 if it
starts on a falling flop. The stitching writes the order of every chain to
``scan_chains.rpt`` in the flow's reports.

Chains
------

Run scan-place (see the run record *Scan insertion*), 10,308 flops and 24
lockup latches:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - falling
     - lockup latches
     - shift cycles
   * - 0
     - 644
     - 75
     - 2
     - 643
   * - 1
     - 645
     - 69
     - 2
     - 644
   * - 2
     - 644
     - 0
     - 2
     - 644
   * - 3
     - 644
     - 0
     - 2
     - 644
   * - 4
     - 644
     - 0
     - 2
     - 644
   * - 5
     - 645
     - 0
     - 1
     - 645
   * - 6
     - 644
     - 0
     - 1
     - 644
   * - 7
     - 644
     - 0
     - 2
     - 644
   * - 8
     - 644
     - 0
     - 2
     - 644
   * - 9
     - 645
     - 0
     - 2
     - 645
   * - 10
     - 644
     - 23
     - 1
     - 643
   * - 11
     - 644
     - 160
     - 1
     - 643
   * - 12
     - 644
     - 67
     - 1
     - 643
   * - 13
     - 645
     - 158
     - 1
     - 644
   * - 14
     - 644
     - 146
     - 1
     - 643
   * - 15
     - 644
     - 166
     - 1
     - 643

Chain *c* ends on ``tx_data_reg[c]``. The lockup latches sit where a chain
passes from the receive domain to the core domain, from the core domain to the
SPI domain, and ahead of the link output registers.

Shift simulation
----------------

``make scan-shift FLOW_VARIANT=<variant>`` writes the netlist of the placed
database and runs ``scripts/scan_shift.py`` on it. The script traces each chain
in the netlist from its output mux back to its ``rx_data`` pad, through flops,
lockup latches and the buffers and delay cells of repair, and fails if a flop
is on no chain or on two (the clock divider aside, which it finds behind the
``core_div2_clk`` buffer). It then shifts a random pattern through all chains at
once in Verilator, in shift mode with the pin timing above, on cell models that
Yosys builds from the slow Liberty files (the SRAMs, pads without function and
physical cells are empty shells). Each chain must return its pattern after the
number of cycles that its order of edges gives, and must have no falling flop
after a rising one. A line for each chain gives its length, its falling flops,
its lockup latches and its shift cycles.

``make test-scan-shift`` shows that the simulation fails: it ties the scan
enable of one flop of chain 7 low (``tests/checks/bad_scan_enable.tcl``) and
expects chain 7 alone to fail.

Open items
----------

- The lockup latches are latches in the final netlist, and the structure
  check of sign-off lists only allowed latches.
- A chain that starts on a falling flop has half a shift cycle from the
  tester's 16 ns to the falling edge at 20 ns for its first bit, less the pad
  and the wire. The shift mode of sign-off times it.
- Hold on shift paths is repaired in the functional clocks of the flow's SDC.
  Paths between the clock trees are covered by the lockup latches and the
  falling flops rather than by repair.
