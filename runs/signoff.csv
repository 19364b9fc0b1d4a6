name,figure,value
modbury_sst,bench_cycles_per_snapshot,72
modbury_sst,bench_power_window_end_ns,190659
modbury_sst,bench_power_window_start_ns,91922
modbury_sst,cell_area_um2,1.71627e+06
modbury_sst,core_area_um2,5.3666e+06
modbury_sst,die_area_um2,5.42698e+06
modbury_sst,excepted_endpoints,13498
modbury_sst,exceptions,17
modbury_sst,hold_slack_ns,0.065186
modbury_sst,max_delays_ns,47.142
modbury_sst,period_ns,7.142
modbury_sst,power_mw,118.664
modbury_sst,setup_slack_ns,-0.091431
modbury_sst,synth_cells,81713
modbury_sst,timed_endpoints,80992
modbury_sst,wire_length_um,6.8381e+06
