# Reset
# rst_n asserts asynchronously in every domain and is released through the
# reset synchronizers, except in the SPI domain, which leaves reset while
# spi_sclk is stopped. Its paths are bounded to one core period, and hold is
# cut because the release is never timed against a clock edge.
set_max_delay -ignore_clock_latency 7.3982 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
