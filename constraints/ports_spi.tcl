# SPI
# The host changes its inputs up to 45 ns after a rising edge of spi_sclk, and
# needs spi_miso 45 ns before the rising edge that samples it.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -max 45.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs

set_output_delay -clock spi_clk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]
