name,figure,value
masthead_pac,bench_round_cycles,4750
masthead_pac,cell_area_um2,1.65673e+06
masthead_pac,core_area_um2,3.55052e+06
masthead_pac,die_area_um2,3.63433e+06
masthead_pac,excepted_endpoints,2684
masthead_pac,exceptions,11
masthead_pac,hold_slack_ns,0.006398
masthead_pac,max_delays_ns,47.9775
masthead_pac,period_ns,5.42535
masthead_pac,power_mw,91.881
masthead_pac,setup_slack_ns,-0.416956
masthead_pac,synth_cells,123347
masthead_pac,timed_endpoints,101117
masthead_pac,wire_length_um,6.46182e+06
