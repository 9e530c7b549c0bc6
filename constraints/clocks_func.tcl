# Clocks of the functional modes

create_clock -name core_clk -period 7.3982 [get_ports clk]
create_clock -name rx_clk -period 14.7964 [get_ports rx_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]

# Test clock inputs
# Case analysis on test_mode already blocks clk at the clock muxes, but the
# timer's clock network ignores constants and would give the rx_clk, spi_clk
# and core_div2_clk registers core_clk as a second clock.
set_disable_timing -from A1 -to X [get_cells {u_core/u_clock_reset/u_rx_clk_mux/u_mux
    u_core/u_clock_reset/u_spi_clk_mux/u_mux u_core/u_clock_reset/u_div2_mux/u_mux}]

# Divided clock
# Created on the buffer after the divider register, since the tree builder
# crashes on a generated clock at a register output.
set divider_pin [get_pins u_core/u_clock_reset/u_div2_buffer/u_buffer/X]
create_generated_clock -name core_div2_clk -source [get_ports clk] -master_clock core_clk \
    -divide_by 2 $divider_pin

# Forwarded link clock
# tx_clk is core_div2_clk as it leaves its pad, so tx_data and tx_sof are
# timed against the clock that the host receives with them.
create_generated_clock -name tx_clk -source $divider_pin -master_clock core_div2_clk \
    -divide_by 1 [get_ports tx_clk]

# Uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.444 [get_clocks {rx_clk core_div2_clk tx_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
