name,figure,value
smg,beam_update_excess_cycles,-49
smg,bench_beam_update_cycles,611
smg,bench_full_update_cycles,4562
smg,bench_gram_lanes,2
smg,cell_area_um2,1.15715e+06
smg,core_area_um2,6.37023e+06
smg,die_area_um2,6.4793e+06
smg,excepted_endpoints,2764
smg,exceptions,8
smg,full_update_excess_cycles,-588
smg,hold_slack_ns,0.023242
smg,max_delays_ns,30
smg,period_ns,11.764
smg,power_mw,171.922
smg,setup_slack_ns,0.098501
smg,synth_cells,100508
smg,timed_endpoints,94297
smg,wire_length_um,5.31028e+06
