name,figure,value
psw,bench_blocks_per_cycle,8
psw,bench_latency_cycles,70
psw,cell_area_um2,25386.3
psw,core_area_um2,53920.3
psw,die_area_um2,55973.2
psw,excepted_endpoints,416
psw,exceptions,11
psw,hold_slack_ns,0.009284
psw,max_delays_ns,5.88
psw,period_ns,0.64
psw,power_mw,128.1
psw,setup_slack_ns,0.04789
psw,synth_cells,122551
psw,timed_endpoints,163084
psw,wire_length_um,1.36151e+06
psw_eco_trial,bench_blocks_per_cycle,8
psw_eco_trial,bench_latency_cycles,70
psw_eco_trial,cell_area_um2,24787.8
psw_eco_trial,core_area_um2,53920.3
psw_eco_trial,die_area_um2,55973.2
psw_eco_trial,excepted_endpoints,416
psw_eco_trial,exceptions,11
psw_eco_trial,hold_slack_ns,0.008516
psw_eco_trial,max_delays_ns,5.88
psw_eco_trial,period_ns,0.64
psw_eco_trial,power_mw,126.28
psw_eco_trial,setup_slack_ns,0.04563
psw_eco_trial,synth_cells,118300
psw_eco_trial,timed_endpoints,159044
psw_eco_trial,wire_length_um,1.3358e+06
