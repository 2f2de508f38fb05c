name,figure,value
dace_dcf,bench_latency_max_cycles,16
dace_dcf,bench_latency_min_cycles,16
dace_dcf,bench_msps,344.83
dace_dcf,bench_samples_per_cycle,3
dace_dcf,cell_area_um2,1.77865e+06
dace_dcf,core_area_um2,7.14763e+06
dace_dcf,die_area_um2,7.27168e+06
dace_dcf,die_aspect,2.14783
dace_dcf,excepted_endpoints,1870
dace_dcf,exceptions,12
dace_dcf,hold_slack_ns,0.008018
dace_dcf,latency_spread_cycles,0
dace_dcf,max_delays_ns,21.75
dace_dcf,period_ns,8.7
dace_dcf,power_mw,105.804
dace_dcf,setup_slack_ns,-0.071812
dace_dcf,synth_cells,162635
dace_dcf,timed_endpoints,103730
dace_dcf,wire_length_um,6.84494e+06
