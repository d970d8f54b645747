name,figure,value
ame,bench_lanes,4
ame,bench_step_cycles,166
ame,cell_area_um2,9794.33
ame,core_area_um2,45727
ame,die_area_um2,47632.9
ame,excepted_endpoints,608
ame,exceptions,15
ame,hold_slack_ns,0.007212
ame,logic_power_mw,23.8318
ame,max_delays_ns,0.842
ame,period_ns,0.842
ame,power_mw,97.1287
ame,setup_slack_ns,0.058853
ame,step_cycles_at_four_lanes,166
ame,synth_cells,54514
ame,timed_endpoints,52691
ame,wire_length_um,451238
ame_1250,bench_lanes,4
ame_1250,bench_step_cycles,166
ame_1250,cell_area_um2,9794.33
ame_1250,core_area_um2,45727
ame_1250,die_area_um2,47632.9
ame_1250,excepted_endpoints,608
ame_1250,exceptions,15
ame_1250,hold_slack_ns,0.007212
ame_1250,max_delays_ns,0.8
ame_1250,period_ns,0.8
ame_1250,power_mw,98.4933
ame_1250,setup_slack_ns,0.016853
ame_1250,step_cycles_at_four_lanes,166
ame_1250,synth_cells,54514
ame_1250,timed_endpoints,52691
ame_1250,wire_length_um,451238
ame_2lane,bench_lanes,2
ame_2lane,bench_step_cycles,310
ame_2lane,cell_area_um2,6551.63
ame_2lane,core_area_um2,26756.6
ame_2lane,die_area_um2,28219.3
ame_2lane,excepted_endpoints,608
ame_2lane,exceptions,15
ame_2lane,hold_slack_ns,0.005025
ame_2lane,max_delays_ns,0.842
ame_2lane,period_ns,0.842
ame_2lane,power_mw,54.8025
ame_2lane,setup_slack_ns,0.022883
ame_2lane,step_cycles_at_four_lanes,155
ame_2lane,synth_cells,36102
ame_2lane,timed_endpoints,36286
ame_2lane,wire_length_um,270836
