name,figure,value
malvern_rake,bench_pass_cycles,1020
malvern_rake,cell_area_um2,1.45282e+06
malvern_rake,core_area_um2,4.56083e+06
malvern_rake,die_area_um2,8.18744e+06
malvern_rake,excepted_endpoints,884
malvern_rake,exceptions,18
malvern_rake,hold_slack_ns,0.080572
malvern_rake,max_delays_ns,146.91
malvern_rake,period_ns,8.51
malvern_rake,power_mw,47.9581
malvern_rake,setup_slack_ns,0.556639
malvern_rake,synth_cells,82733
malvern_rake,timed_endpoints,103233
malvern_rake,wire_length_um,4.92774e+06
