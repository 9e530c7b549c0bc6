name,figure,value
mwf_chip,bench_bin_cycles,95.997
mwf_chip,bench_lanes,1
mwf_chip,bench_latency_us,82.699
mwf_chip,bench_pass_end_bist_cycles,2990
mwf_chip,bench_pass_start_bist_cycles,3088
mwf_chip,bench_soft_release_bist_cycles,3124
mwf_chip,cell_area_um2,1.57993e+06
mwf_chip,core_area_um2,4.6036e+06
mwf_chip,die_area_um2,8.60413e+06
mwf_chip,excepted_endpoints,36856
mwf_chip,exceptions,44
mwf_chip,hold_slack_ns,0.091061
mwf_chip,lane_cycles_per_bin,95.997
mwf_chip,max_delays_ns,91.7874
mwf_chip,period_ns,7.3982
mwf_chip,power_mw,120.497
mwf_chip,setup_slack_ns,0.105952
mwf_chip,synth_cells,92157
mwf_chip,timed_endpoints,76227
mwf_chip,wire_length_um,9.45003e+06
