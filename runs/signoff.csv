name,figure,value
cgp,bench_event_to_request_cycles,6
cgp,bench_l2_requests_per_cycle,1
cgp,bench_l2_requests_per_cycle_slow_completion,0.889
cgp,cell_area_um2,14754.2
cgp,core_area_um2,57107.9
cgp,die_area_um2,59914.7
cgp,excepted_endpoints,2212
cgp,exceptions,14
cgp,hold_slack_ns,0.004941
cgp,max_delays_ns,14.869
cgp,period_ns,0.869565
cgp,power_mw,182.35
cgp,setup_slack_ns,0.010036
cgp,synth_cells,63734
cgp,timed_endpoints,101002
cgp,wire_length_um,1.0592e+06
cgp-eco,bench_event_to_request_cycles,6
cgp-eco,bench_l2_requests_per_cycle,1
cgp-eco,bench_l2_requests_per_cycle_slow_completion,0.889
cgp-eco,cell_area_um2,14772.6
cgp-eco,core_area_um2,57107.9
cgp-eco,die_area_um2,59914.7
cgp-eco,excepted_endpoints,2244
cgp-eco,exceptions,14
cgp-eco,hold_slack_ns,0.010116
cgp-eco,max_delays_ns,14.869
cgp-eco,period_ns,0.869565
cgp-eco,power_mw,182.384
cgp-eco,setup_slack_ns,0.009904
cgp-eco,synth_cells,63893
cgp-eco,timed_endpoints,101066
cgp-eco,wire_length_um,1.06541e+06
cgp-eco12,bench_event_to_request_cycles,6
cgp-eco12,bench_l2_requests_per_cycle,1
cgp-eco12,bench_l2_requests_per_cycle_slow_completion,0.889
cgp-eco12,cell_area_um2,15037.4
cgp-eco12,core_area_um2,57107.9
cgp-eco12,die_area_um2,59914.7
cgp-eco12,excepted_endpoints,2244
cgp-eco12,exceptions,14
cgp-eco12,hold_slack_ns,0.007607
cgp-eco12,max_delays_ns,14.869
cgp-eco12,period_ns,0.869565
cgp-eco12,power_mw,182.653
cgp-eco12,setup_slack_ns,0.009759
cgp-eco12,synth_cells,64594
cgp-eco12,timed_endpoints,101318
cgp-eco12,wire_length_um,1.06893e+06
cgp-eco13,bench_event_to_request_cycles,6
cgp-eco13,bench_l2_requests_per_cycle,1
cgp-eco13,bench_l2_requests_per_cycle_slow_completion,0.889
cgp-eco13,cell_area_um2,15037.4
cgp-eco13,core_area_um2,57107.9
cgp-eco13,die_area_um2,59914.7
cgp-eco13,excepted_endpoints,2244
cgp-eco13,exceptions,14
cgp-eco13,hold_slack_ns,0.007689
cgp-eco13,max_delays_ns,14.869
cgp-eco13,period_ns,0.869565
cgp-eco13,power_mw,182.6
cgp-eco13,setup_slack_ns,0.009672
cgp-eco13,synth_cells,62808
cgp-eco13,timed_endpoints,101320
cgp-eco13,wire_length_um,1.06969e+06
cgp_g125,bench_event_to_request_cycles,6
cgp_g125,bench_l2_requests_per_cycle,1
cgp_g125,bench_l2_requests_per_cycle_slow_completion,0.889
cgp_g125,cell_area_um2,15063.6
cgp_g125,core_area_um2,57107.9
cgp_g125,die_area_um2,59914.7
cgp_g125,excepted_endpoints,2244
cgp_g125,exceptions,14
cgp_g125,hold_slack_ns,0.008729
cgp_g125,max_delays_ns,14.8
cgp_g125,period_ns,0.8
cgp_g125,power_mw,197.925
cgp_g125,setup_slack_ns,0.00403
cgp_g125,synth_cells,63975
cgp_g125,timed_endpoints,101350
cgp_g125,wire_length_um,1.0586e+06
cgp_lp,bench_event_to_request_cycles,6
cgp_lp,bench_l2_requests_per_cycle,1
cgp_lp,bench_l2_requests_per_cycle_slow_completion,0.889
cgp_lp,cell_area_um2,14786
cgp_lp,cell_power_mw,9.58182
cgp_lp,core_area_um2,57107.9
cgp_lp,die_area_um2,59914.7
cgp_lp,excepted_endpoints,2244
cgp_lp,exceptions,14
cgp_lp,hold_slack_ns,0.012206
cgp_lp,max_delays_ns,14.8
cgp_lp,period_ns,0.8
cgp_lp,power_mw,86.8987
cgp_lp,setup_slack_ns,0.002971
cgp_lp,synth_cells,59071
cgp_lp,timed_endpoints,101588
cgp_lp,wire_length_um,1.12369e+06
cgp_lp115,bench_event_to_request_cycles,6
cgp_lp115,bench_l2_requests_per_cycle,1
cgp_lp115,bench_l2_requests_per_cycle_slow_completion,0.889
cgp_lp115,cell_area_um2,14786
cgp_lp115,core_area_um2,57107.9
cgp_lp115,die_area_um2,59914.7
cgp_lp115,excepted_endpoints,2244
cgp_lp115,exceptions,14
cgp_lp115,hold_slack_ns,0.012206
cgp_lp115,max_delays_ns,14.869
cgp_lp115,period_ns,0.869565
cgp_lp115,power_mw,80.9859
cgp_lp115,setup_slack_ns,0.047082
cgp_lp115,synth_cells,59071
cgp_lp115,timed_endpoints,101588
cgp_lp115,wire_length_um,1.12369e+06
