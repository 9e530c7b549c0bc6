rtl/lib/mwf_clock_buffer.v
rtl/lib/mwf_clock_gate.v
rtl/lib/mwf_clock_mux.v
rtl/lib/mwf_reset_sync.v
rtl/lib/mwf_sram.v
rtl/lib/mwf_sync.v
rtl/mwf_bank_port.v
rtl/mwf_clock_reset.v
rtl/mwf_cmac_lane.v
rtl/mwf_core.v
rtl/mwf_lane_frame.v
rtl/mwf_lane_mac.v
rtl/mwf_lane_multiplier.v
rtl/mwf_lane_normalize.v
rtl/mwf_lane_operand.v
rtl/mwf_lane_program.v
rtl/mwf_lane_scan.v
rtl/mwf_lane_store.v
rtl/mwf_link_rx.v
rtl/mwf_link_tx.v
rtl/mwf_mbist.v
rtl/mwf_mixer.v
rtl/mwf_reciprocal.v
rtl/mwf_sequencer.v
rtl/mwf_spi_regs.v
rtl/mwf_chip.v
