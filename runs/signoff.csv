name,figure,value
ame,bench_lanes,4
ame,bench_step_cycles,166
ame,cell_area_um2,9796.49
ame,core_area_um2,45727
ame,die_area_um2,47632.9
ame,excepted_endpoints,604
ame,exceptions,15
ame,hold_slack_ns,0.005614
ame,logic_power_mw,23.7273
ame,max_delays_ns,0.842
ame,period_ns,0.842
ame,power_mw,97.077
ame,setup_slack_ns,0.052007
ame,step_cycles_at_four_lanes,166
ame,synth_cells,54692
ame,timed_endpoints,52671
ame,wire_length_um,450771
ame_1250,bench_lanes,4
ame_1250,bench_step_cycles,166
ame_1250,cell_area_um2,9796.49
ame_1250,core_area_um2,45727
ame_1250,die_area_um2,47632.9
ame_1250,excepted_endpoints,604
ame_1250,exceptions,15
ame_1250,hold_slack_ns,0.005614
ame_1250,max_delays_ns,0.8
ame_1250,period_ns,0.8
ame_1250,power_mw,98.4201
ame_1250,setup_slack_ns,0.010007
ame_1250,step_cycles_at_four_lanes,166
ame_1250,synth_cells,54692
ame_1250,timed_endpoints,52671
ame_1250,wire_length_um,450771
ame_2lane,bench_lanes,2
ame_2lane,bench_step_cycles,310
ame_2lane,cell_area_um2,6584.56
ame_2lane,core_area_um2,26756.6
ame_2lane,die_area_um2,28219.3
ame_2lane,excepted_endpoints,604
ame_2lane,exceptions,15
ame_2lane,hold_slack_ns,0.00807
ame_2lane,max_delays_ns,0.842
ame_2lane,period_ns,0.842
ame_2lane,power_mw,54.8753
ame_2lane,setup_slack_ns,0.024093
ame_2lane,step_cycles_at_four_lanes,155
ame_2lane,synth_cells,36173
ame_2lane,timed_endpoints,36266
ame_2lane,wire_length_um,272717
