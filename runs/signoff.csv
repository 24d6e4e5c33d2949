name,figure,value
smg,beam_update_excess_cycles,-49
smg,bench_beam_update_cycles,611
smg,bench_full_update_cycles,4562
smg,bench_gram_lanes,2
smg,cell_area_um2,1.2247e+06
smg,core_area_um2,6.37023e+06
smg,die_area_um2,6.4793e+06
smg,die_aspect,1.39626
smg,excepted_endpoints,2840
smg,exceptions,8
smg,full_update_excess_cycles,-588
smg,hold_slack_ns,0.093331
smg,max_delays_ns,30
smg,period_ns,11.764
smg,power_mw,175.347
smg,setup_slack_ns,0.060599
smg,synth_cells,101106
smg,timed_endpoints,94603
smg,wire_length_um,5.47834e+06
