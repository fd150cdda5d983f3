name,figure,value
masthead_pac,bench_round_cycles,4750
masthead_pac,cell_area_um2,1.72179e+06
masthead_pac,core_area_um2,3.94482e+06
masthead_pac,die_area_um2,4.03314e+06
masthead_pac,excepted_endpoints,2680
masthead_pac,exceptions,11
masthead_pac,hold_slack_ns,-0.598145
masthead_pac,max_delays_ns,47.9775
masthead_pac,period_ns,5.42535
masthead_pac,power_mw,109.148
masthead_pac,setup_slack_ns,-1.8295
masthead_pac,synth_cells,121025
masthead_pac,timed_endpoints,98606
masthead_pac,wire_length_um,7.5221e+06
