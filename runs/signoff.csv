name,figure,value
mwf_chip,bench_bin_cycles,95.997
mwf_chip,bench_lanes,1
mwf_chip,bench_latency_us,82.699
mwf_chip,cell_area_um2,1.58518e+06
mwf_chip,core_area_um2,5.17845e+06
mwf_chip,die_area_um2,9.37462e+06
mwf_chip,excepted_endpoints,36744
mwf_chip,exceptions,40
mwf_chip,hold_slack_ns,-2.04096
mwf_chip,lane_cycles_per_bin,95.997
mwf_chip,max_delays_ns,62.1946
mwf_chip,period_ns,7.3982
mwf_chip,power_mw,137.117
mwf_chip,setup_slack_ns,-0.515491
mwf_chip,synth_cells,92211
mwf_chip,timed_endpoints,76139
mwf_chip,wire_length_um,1.00314e+07
