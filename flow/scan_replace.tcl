# Scan flops
# Every flop becomes its scan twin here, before the power grid exists, since
# scan_replace stops once the grid is built on this kit. The chains are stitched
# by location after placement, sixteen of them from rx_data to tx_data.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace
