include = "signoff/mwf_chip.limits.toml"
design = "design.json"
# 120,000 cells, twelve SRAMs and a 3 mm die: every tool's time-out four times over
patience = 4

# the synthesis netlist of the flow, and the final database and GDS of its ECO variant
[files]
synth = "build/flow/results/ihp-sg13g2/mwf_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mwf_chip/base_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mwf_chip/base_eco/6_final.gds"

# the pad cells' views, beside the standard cells of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs, with the kit's views by role; the fast view is characterized at -55 C, not -40 C
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# Power and drop
# The core supply enters only through the three VDD and three VSS pads on each of the
# north and south edges, so the grid is fed at those pads' core buses (TopMetal2 on
# sg13g2_IOPadVdd, TopMetal1 on sg13g2_IOPadVss), at the centre of each pad, or 16 um off
# it where the centre falls in a gap of the pad's bus (the north-east VSS pad).
[power]
mode = "func"
sources.VDD = [["TopMetal2", 558.0, 289.0], ["TopMetal2", 1392.0, 289.0], ["TopMetal2", 2226.0, 289.0],
               ["TopMetal2", 543.0, 2644.0], ["TopMetal2", 1332.0, 2644.0], ["TopMetal2", 2121.0, 2644.0]]
sources.VSS = [["TopMetal1", 697.0, 309.0], ["TopMetal1", 1531.0, 309.0], ["TopMetal1", 2365.0, 309.0],
               ["TopMetal1", 806.0, 2624.0], ["TopMetal1", 1595.0, 2624.0], ["TopMetal1", 2400.0, 2624.0]]

# Decks
# The extra rules run too: among them is the slit rule (Slt.c) for metal over 30 um wide,
# which the supply pads' stubs broke while the extra rules were left out. They take the
# decks from about 20 minutes to over an hour on this die. A release over 10,000 cells
# leaves them out whatever this says.
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Timing and crossings

[[timing.macro_pin]]
name = ["u_pad_rx_ready/pad", "u_pad_spi_miso/pad", "u_pad_tx_clk/pad", "u_pad_tx_sof/pad",
        "g_link_pads*.u_pad_tx_data/pad"]
reason = "every output drives the 5 pF board load, above the 16 mA pad's Liberty limit of 2.1 pF, while its delay tables reach 15 pF"

[[timing.offset]]
name = ["u_core/u_link_rx/ready_reg*"]
reason = "rx_ready leaves its register through the force gate and a 16 mA pad into 5 pF within 5.2 ns of the rx_clk pin (9.6 ns output budget in 14.7964 ns), so the register takes rx_clk at the root of its tree, ahead of the tree's buffers"

# Test modes come first, since they bypass the reset synchronizers and hold the tester's pins
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "in test mode every reset comes straight from rst_n through the synchronizers' bypass, driven by the tester against clk"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rx_sof", "rx_data", "spi_cs_n", "spi_mosi"]
reason = "the tester holds its inputs steady around the launch and capture pulses"

# Resets
[[crossing]]
scheme = "static"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core/u_spi/*"]
reason = "the SPI domain is reset straight from rst_n, which is released only while spi_cs_n is high and spi_sclk is stopped"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "reset pin, asserted asynchronously and released through a two-flop synchronizer in each running domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_spi/soft_reset_bit*"]
to = ["u_core/u_clock_reset/u_soft_reset_sync/*"]
reason = "soft reset level into core_clk"

[[crossing]]
scheme = "reset"
from = ["u_core/u_spi/soft_reset_bit*"]
to = ["u_core/u_clock_reset/u_core_reset/*", "u_core/u_clock_reset/u_rx_reset/*"]
reason = "soft reset level, whose fall releases the core and receive reset synchronizers; it is held for at least 5 us, and its synchronized copy asserts them"

[[crossing]]
scheme = "reset"
from = ["u_core/u_clock_reset/u_soft_reset_sync/sync_stage2*"]
reason = "synchronized soft reset level, which asserts the receive reset synchronizer on rx_clk"

# rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_rx/write_gray", "u_core/u_link_rx/closed_reg", "u_core/u_link_rx/overrun_toggle"]
reason = "receive FIFO write pointer in Gray code, closed level and overrun toggle into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_link_rx/fifo_word*"]
reason = "receive FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_rx/read_gray", "u_core/u_link_rx/grant_toggle", "u_core/u_link_rx/stop_request"]
reason = "receive FIFO read pointer in Gray code, frame grant toggle and stop level into rx_clk"

[[crossing]]
scheme = "static"
from = ["u_core/u_link_rx/force_low"]
to = ["rx_ready"]
reason = "the rx_ready force sets only after rx_clk has been silent for 256 core cycles and clears only once the receive side has closed with rx_ready low"

# spi_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_spi/write_toggle"]
reason = "SPI write request toggle into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_spi/lambda_reg*", "u_core/u_spi/mu_reg*", "u_core/u_spi/eta_reg*", "u_core/u_spi/held_param_write",
        "u_core/u_spi/held_bist_start", "u_core/u_spi/held_overrun_clear"]
reason = "written values, held for 25 spi_sclk edges and taken once the synchronized write toggle has changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/bist_done_flag", "u_core/status_bist", "u_core/u_sequencer/state_init",
        "u_core/u_link_rx/overrun_flag*", "u_core/u_sequencer/busy"]
reason = "status levels into spi_clk for STATUS reads"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_mbist/result_reg*"]
reason = "BIST result, held while BIST_DONE is set and read only once the synchronized done bit shows it"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow stitches the scan chains after synthesis, and scan_en is low in operation"

# Register names
[[retimed]]
registers = ["u_core/u_reciprocal/quotient*"]
reason = "synthesis names part of the reciprocal's quotient pipeline after the digit function's result and drops its constant bits, so those registers have no partner by name"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset held high) that flow/scan_stitch.tcl puts between rising-edge registers of two clock trees on one chain, so a shift never races the later tree; transparent while clk is low, they play no part outside shift"
