name,figure,value
masthead_pac,bench_round_cycles,4758
masthead_pac,cell_area_um2,1.68715e+06
masthead_pac,core_area_um2,3.55052e+06
masthead_pac,die_area_um2,3.63433e+06
masthead_pac,excepted_endpoints,2700
masthead_pac,exceptions,11
masthead_pac,hold_slack_ns,0.006115
masthead_pac,max_delays_ns,47.9775
masthead_pac,period_ns,5.42535
masthead_pac,power_mw,94.1989
masthead_pac,setup_slack_ns,-0.006393
masthead_pac,synth_cells,124889
masthead_pac,timed_endpoints,100801
masthead_pac,wire_length_um,6.47033e+06
