# Every crossing between the asynchronous domains is bounded to one core_clk
# period, the shortest period on either side, and its hold check is cut.
# Clock groups or full false paths would drop the bound.
set crossing_bound 7.3982

# rx_clk to core_clk
set rx_synchronizers [get_pins u_core/u_link_rx/u_status_sync/sync_stage1*/D]

# The write pointer (Gray code), the closed level and the overrun toggle enter
# two-flop synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rx_clk] -to $rx_synchronizers
set_false_path -hold -from [get_clocks rx_clk] -to $rx_synchronizers

# A FIFO word is read only after the synchronized write pointer shows it, so it
# has been stable for two core cycles.
set fifo_words [get_cells u_core/u_link_rx/fifo_word*]
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# core_clk to rx_clk
set link_synchronizers [get_pins {u_core/u_link_rx/u_control_sync/sync_stage1*/D
    u_core/u_link_rx/u_read_pointer_sync/sync_stage1*/D}]

# The grant toggle, the stop level and the read pointer (Gray code) enter
# two-flop synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $link_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $link_synchronizers

# The force register gates rx_ready at its pad. It sets only after rx_clk has
# been silent for 256 core cycles and clears only once the receive side has
# closed with rx_ready low, so it never cuts a level that the host samples.
# The bound is one rx_clk period, which the host's 9.6 ns shortens to the same
# 5.2 ns as rx_ready's own register path.
set force_low [get_cells u_core/u_link_rx/force_low*]
set_max_delay -ignore_clock_latency 14.7964 -from $force_low -to [get_ports rx_ready]
set_false_path -hold -from $force_low -to [get_ports rx_ready]

# spi_clk to core_clk
set write_synchronizer [get_pins u_core/u_spi/u_write_sync/sync_stage1*/D]

# The write toggle enters a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks spi_clk] -to $write_synchronizer
set_false_path -hold -from [get_clocks spi_clk] -to $write_synchronizer

# The written values are held for 25 spi_sclk edges after the toggle moves,
# and the core takes them only once the synchronized toggle has changed.
set held_registers [get_cells {u_core/u_spi/lambda_reg* u_core/u_spi/mu_reg*
    u_core/u_spi/eta_reg* u_core/u_spi/held_*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_registers -to [get_clocks core_clk]
set_false_path -hold -from $held_registers -to [get_clocks core_clk]

# The soft reset level enters a two-flop synchronizer, and its fall releases
# the core reset synchronizer directly.
set soft_reset [get_cells u_core/u_spi/soft_reset_bit*]
set_max_delay -ignore_clock_latency $crossing_bound -from $soft_reset -to [get_clocks core_clk]
set_false_path -hold -from $soft_reset -to [get_clocks core_clk]

# spi_clk to rx_clk reset
# The soft reset level's fall releases the receive reset synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $soft_reset -to [get_clocks rx_clk]
set_false_path -hold -from $soft_reset -to [get_clocks rx_clk]

# core_clk to rx_clk reset
# The synchronized soft reset asserts the receive reset synchronizer.
set soft_reset_core [get_cells u_core/u_clock_reset/u_soft_reset_sync/sync_stage2*]
set_max_delay -ignore_clock_latency $crossing_bound -from $soft_reset_core -to [get_clocks rx_clk]
set_false_path -hold -from $soft_reset_core -to [get_clocks rx_clk]

# core_clk to spi_clk
set status_synchronizer [get_pins u_core/u_spi/u_status_sync/sync_stage1*/D]

# The status bits enter two-flop synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $status_synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $status_synchronizer

# The BIST result is held while BIST_DONE is set, and the SPI side reads it
# only once the synchronized done bit shows it.
set bist_result [get_cells u_core/u_mbist/result_reg*]
set_max_delay -ignore_clock_latency $crossing_bound -from $bist_result -to [get_clocks spi_clk]
set_false_path -hold -from $bist_result -to [get_clocks spi_clk]
