name,figure,value
modbury_sst,bench_cycles_per_snapshot,72
modbury_sst,bench_power_window_end_ns,222170
modbury_sst,bench_power_window_start_ns,123339
modbury_sst,cell_area_um2,1.81608e+06
modbury_sst,core_area_um2,5.34217e+06
modbury_sst,die_area_um2,5.4024e+06
modbury_sst,excepted_endpoints,3114
modbury_sst,exceptions,16
modbury_sst,hold_slack_ns,-0.015247
modbury_sst,max_delays_ns,47.142
modbury_sst,period_ns,7.142
modbury_sst,power_mw,117.098
modbury_sst,setup_slack_ns,-0.311198
modbury_sst,synth_cells,80886
modbury_sst,timed_endpoints,80481
modbury_sst,wire_length_um,7.09302e+06
