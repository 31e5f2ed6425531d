name,figure,value
malvern_rake,bench_pass_cycles,1020
malvern_rake,bench_peak_from_ns,119261
malvern_rake,bench_peak_to_ns,206301
malvern_rake,cell_area_um2,1.34978e+06
malvern_rake,core_area_um2,4.25985e+06
malvern_rake,die_area_um2,7.78243e+06
malvern_rake,excepted_endpoints,892
malvern_rake,exceptions,18
malvern_rake,hold_slack_ns,0.074549
malvern_rake,max_delays_ns,146.91
malvern_rake,period_ns,8.51
malvern_rake,power_mw,32.3442
malvern_rake,setup_slack_ns,0.618616
malvern_rake,synth_cells,72031
malvern_rake,timed_endpoints,103866
malvern_rake,wire_length_um,4.60896e+06
malvern_rake_130,bench_pass_cycles,1020
malvern_rake_130,bench_peak_from_ns,117901
malvern_rake_130,bench_peak_to_ns,196781
malvern_rake_130,cell_area_um2,1.34978e+06
malvern_rake_130,core_area_um2,4.25985e+06
malvern_rake_130,die_area_um2,7.78243e+06
malvern_rake_130,excepted_endpoints,892
malvern_rake_130,exceptions,18
malvern_rake_130,hold_slack_ns,0.074549
malvern_rake_130,max_delays_ns,152.96
malvern_rake_130,period_ns,7.69
malvern_rake_130,power_mw,35.6557
malvern_rake_130,setup_slack_ns,0.27705
malvern_rake_130,synth_cells,72031
malvern_rake_130,timed_endpoints,103866
malvern_rake_130,wire_length_um,4.60896e+06
