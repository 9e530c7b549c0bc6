# Tester pins
# The tester drives and strobes every pin against clk, and takes 16 ns of
# each cycle outside the chip (40% of the shift period).
set tester_inputs [get_ports {rst_n test_mode scan_en rx_clk rx_sof rx_data[*]
    spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 16.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

set tester_outputs [all_outputs]
set_output_delay -clock core_clk -max 16.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
