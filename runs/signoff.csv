name,figure,value
mwf_chip,bench_bin_cycles,95.997
mwf_chip,bench_lanes,1
mwf_chip,bench_latency_us,82.699
mwf_chip,cell_area_um2,1.56779e+06
mwf_chip,core_area_um2,4.6036e+06
mwf_chip,die_area_um2,8.60413e+06
mwf_chip,excepted_endpoints,36830
mwf_chip,exceptions,42
mwf_chip,hold_slack_ns,0.007501
mwf_chip,lane_cycles_per_bin,95.997
mwf_chip,max_delays_ns,91.7874
mwf_chip,period_ns,7.3982
mwf_chip,power_mw,122.526
mwf_chip,setup_slack_ns,-0.00384
mwf_chip,synth_cells,92157
mwf_chip,timed_endpoints,76239
mwf_chip,wire_length_um,9.35198e+06
