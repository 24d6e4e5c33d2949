name,figure,value
smg,beam_update_excess_cycles,-49
smg,bench_beam_update_cycles,611
smg,bench_full_update_cycles,4562
smg,bench_gram_lanes,2
smg,cell_area_um2,1.26552e+06
smg,core_area_um2,6.37023e+06
smg,die_area_um2,6.4793e+06
smg,die_aspect,1.39626
smg,excepted_endpoints,3260
smg,exceptions,8
smg,full_update_excess_cycles,-588
smg,hold_slack_ns,0.052164
smg,max_delays_ns,30
smg,period_ns,11.764
smg,power_mw,179.144
smg,setup_slack_ns,-0.312966
smg,synth_cells,104242
smg,timed_endpoints,95572
smg,wire_length_um,5.73909e+06
smg-b1,beam_update_excess_cycles,-49
smg-b1,bench_beam_update_cycles,611
smg-b1,bench_full_update_cycles,4562
smg-b1,bench_gram_lanes,2
smg-b1,cell_area_um2,1.2247e+06
smg-b1,core_area_um2,6.37023e+06
smg-b1,die_area_um2,6.4793e+06
smg-b1,die_aspect,1.39626
smg-b1,excepted_endpoints,2844
smg-b1,exceptions,8
smg-b1,full_update_excess_cycles,-588
smg-b1,hold_slack_ns,0.093226
smg-b1,max_delays_ns,30
smg-b1,period_ns,11.764
smg-b1,power_mw,175.351
smg-b1,setup_slack_ns,0.083094
smg-b1,synth_cells,101161
smg-b1,timed_endpoints,94605
smg-b1,wire_length_um,5.48311e+06
