name,figure,value
ame,bench_lanes,4
ame,bench_step_cycles,166
ame,cell_area_um2,9573.05
ame,core_area_um2,45727
ame,die_area_um2,47632.9
ame,excepted_endpoints,604
ame,exceptions,15
ame,hold_slack_ns,0.010077
ame,logic_power_mw,23.4237
ame,max_delays_ns,0.842
ame,period_ns,0.842
ame,power_mw,96.743
ame,setup_slack_ns,0.015915
ame,step_cycles_at_four_lanes,166
ame,synth_cells,52736
ame,timed_endpoints,52671
ame,wire_length_um,463723
ame_1250,bench_lanes,4
ame_1250,bench_step_cycles,166
ame_1250,cell_area_um2,10800.9
ame_1250,core_area_um2,47152.2
ame_1250,die_area_um2,49087.2
ame_1250,excepted_endpoints,604
ame_1250,exceptions,15
ame_1250,hold_slack_ns,0.007383
ame_1250,max_delays_ns,0.8
ame_1250,period_ns,0.8
ame_1250,power_mw,105.784
ame_1250,setup_slack_ns,0.020381
ame_1250,step_cycles_at_four_lanes,166
ame_1250,synth_cells,60370
ame_1250,timed_endpoints,60749
ame_1250,wire_length_um,483709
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
