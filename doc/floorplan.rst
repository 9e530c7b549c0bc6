Floorplan
=========

The chip is a square die with the 65 pads in one ring. The ten matrix banks
stand in two columns of five against the west and east core edges in the north
part of the core, the lane sits in the spine between them, the rest of the
datapath fills the band below, and the frame and result SRAMs sit in the
south-west and south-east corners beside the link pads. The scripts are
``flow/pad_ring.tcl``, ``flow/macro_placement.tcl`` and ``flow/pdn.tcl``, and
``scripts/check_floorplan.tcl`` holds a placed database to everything below.

Sizes
-----

The outline was set at RTL freeze from the final layout of the frozen RTL (run
int-2). There, standard cells without filler, decap or tap came to 1,585,000 µm²
after scan, the clock tree and repair, and with the twelve SRAMs (851,168 µm²)
to 2,436,000 µm². At 53% that needs a core of 4,597,000 µm², so the core is
4,467 sites (2,144.16 µm) wide and 568 rows (2,147.04 µm) high, which gives
52.92% on the int-2 cells.

The pad ring takes 393.12 µm at each edge: the seal ring (70 µm), the bond pad
(70 µm), the IO cell (180 µm) and 73 µm for the core ring and its straps to the
pads. The die is therefore 2,933.28 µm square (8,604,132 µm²). A pad-limited die
would be 2,360 µm (21 pads of 80 µm on the west edge, the fillers and the two
corners). The outline is fixed in ``flow/config.mk`` and no longer follows the
synthesis. ``scripts/utilization.tcl`` measures the utilization of a layout the
same way and prints the outline that would give 53%.

Banks and channels
------------------

The SRAM pins are all on one long edge. Banks 0 and 1 face each other across a
channel of 100 µm (bank 0 R0 with its pins down, bank 1 mirrored with its pins
up), banks 2 and 3 likewise, and bank 4 faces down into its own channel at the
bottom of the column. Banks 5 to 9 mirror this in the east column. A channel
holds its two bank ports and carries their buses sideways to the spine, so no
signal route crosses a bank. The frame and result SRAMs are mirrored so that
their pins face the band above. Every macro keeps a 20 µm keep-out.

Pads
----

=====  ===========================================================================
edge   order (west and east bottom to top, south and north left to right)
=====  ===========================================================================
west   rx_clk, rx_ready, rx_sof, rx_data[0..7], IOVDD, IOVSS, rx_data[8..15]
east   tx_clk, tx_sof, tx_data[0..7], IOVDD, IOVSS, tx_data[8..15]
south  IOVSS, VDD, VSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS, clk,
       rst_n, test_mode, scan_en, VDD, VSS, IOVDD
north  VDD, VSS, IOVDD, VDD, VSS, IOVSS, VDD, VSS
=====  ===========================================================================

``rx_clk``, ``rx_ready`` and ``tx_clk`` take the southern pads of their edges,
next to the link registers, because the ``rx_ready`` path has the least margin
of all ports. The frame SRAM fills the core's south-west corner in front of the
``rx_clk`` and ``rx_ready`` pads, so the ``rx_ready`` output stage (the register,
its force gate and force register, and the ``rx_clk`` test-mode mux) is placed
at the core's west edge just above the SRAM's halo, about 110 µm from both pad
pins (``flow/link_ready.tcl``). Global placement had left it with the rest of
the receiver, 800 µm further north. ``clk`` sits near the middle of the south edge, so the core tree
starts close to the centre of the band.

Power grid
----------

VDD and VSS enter through the three pad pairs on each of the north and south
edges. The core ring is on TopMetal1 and TopMetal2 (20 µm wide, 5 µm apart),
TopMetal1 straps run north-south and TopMetal2 straps east-west across the core
(10 µm wide at a 100.8 µm pitch), Metal5 stripes (2 µm at a 10 µm pitch) cross
each SRAM's Metal4 supply pins over the SRAM only, and Metal1 followpins feed the
rows. Metal5 between the banks is therefore free for the channel buses.
``pdngen`` joins no supply pad to the ring on this pad ring, so
``flow/pad_stubs.tcl`` adds a stub from each of the twelve core supply pads to
its ring: a TopMetal2 stub from a VDD pad's bus into the outer VDD ring, and a
TopMetal1 stub from a VSS pad's bus under the VDD ring into the inner VSS ring,
joined to it by a TopVia2 array and kept clear of the VDD TopMetal1 straps. The
kit's slit rule Slt.c, one of its extra rules, allows no TopMetal1 or
TopMetal2 shape wider than 30 µm in both directions without slits, and a stub
as wide as the pad's bus (65 µm) broke it. Each stub is therefore a head of
25 µm over the pad's bus, where the sign-off power source sits, and fingers
under 20 µm wide with 6 µm between them from the head to the ring: three of
17.665 and 17.67 µm on a VDD stub. With the 20 µm ring, no part of a stub holds a
30 µm square. A VSS finger that would end less than 2 µm from a VSS TopMetal1
strap beside it is cut back to 2 µm from it, since the gap would break the
layer's spacing rule TM1.b (1.64 µm): on int-18's layout two fingers ended
0.15 µm and 1.32 µm from a strap. On the floorplan with the cut, a one-off
script (not kept) over the database's supply shapes finds no two shapes of one
supply net on TopMetal1 or TopMetal2 side by side in x closer than 1.64 µm
(it finds the two gaps on int-18's database), and the stubs keep their 1,020
TopVia2 cuts. No layout with the cut has been
routed or signed off yet. The
TopMetal2 straps leave 40 µm between lines, well above the 5 µm that the kit
asks of wide lines running side by side.

Placement
---------

A placement density of 0.5 leaves room for the clock tree, the repair buffers
and the SRAM hold cells. On the run of ``runs/runs.rst`` (place-1lane) the spine
held 35% of cells and the core 46.9% before the tree.

After the stock repair of slew and capacitance, ``flow/place_repair.tcl`` runs
a setup repair with ideal clocks before the cells are legalized. The placement
stage would otherwise leave one-drive flip-flops and gates on the working
store's select nets, and the placed timing would read about 0.6 ns worse than
the logic is (run place-lane3 in ``runs/lane_timing.rst``).

The same hook then sources ``flow/block_diodes.tcl``, which puts an antenna
diode (``sg13g2_antennanp``) beside each signal input of an SRAM or pad cell
and beside each gate input that an SRAM or pad output drives, before the cells
are legalized. The LEF antenna models of those blocks leave out the wire and
gates inside them, which the kit's antenna rules count on the GDS (see
*Verification*, Antennas on the GDS), and a block's own driver protects a gate
only from the layer of the block's pin. A diode at each of these pins protects
them wherever the router takes the net. A diode at an SRAM input is put 1 µm
outside the SRAM's 20 µm halo on the side nearest the pin, one at a pad input
at the nearest point of the core, and one at a gate at the gate; detailed
placement then takes each to the nearest free site. Nets of the clock network and
the bond pads' port nets get none: the clock tree puts its own buffers at the
SRAM clock pins.
