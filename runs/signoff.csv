name,figure,value
jaleo_me,bench_block_cycles,688
jaleo_me,bench_group_cycles,16
jaleo_me,bench_groups_per_block,43
jaleo_me,cell_area_um2,13775.2
jaleo_me,core_area_um2,51268.1
jaleo_me,die_area_um2,53366.4
jaleo_me,excepted_endpoints,24
jaleo_me,exceptions,9
jaleo_me,hold_slack_ns,0.007756
jaleo_me,max_delays_ns,7.2221
jaleo_me,period_ns,0.7407
jaleo_me,power_mw,170.097
jaleo_me,setup_slack_ns,0.024465
jaleo_me,synth_cells,69984
jaleo_me,timed_endpoints,86040
jaleo_me,wire_length_um,843450
jaleo_me_1500,bench_block_cycles,688
jaleo_me_1500,bench_group_cycles,16
jaleo_me_1500,bench_groups_per_block,43
jaleo_me_1500,cell_area_um2,14078.9
jaleo_me_1500,core_area_um2,51268.1
jaleo_me_1500,die_area_um2,53366.4
jaleo_me_1500,excepted_endpoints,24
jaleo_me_1500,exceptions,9
jaleo_me_1500,hold_slack_ns,0.009183
jaleo_me_1500,max_delays_ns,6.9998
jaleo_me_1500,period_ns,0.6666
jaleo_me_1500,power_mw,190.679
jaleo_me_1500,setup_slack_ns,0.006394
jaleo_me_1500,synth_cells,71047
jaleo_me_1500,timed_endpoints,86048
jaleo_me_1500,wire_length_um,860755
jaleo_me_1500_eco2,bench_block_cycles,688
jaleo_me_1500_eco2,bench_group_cycles,16
jaleo_me_1500_eco2,bench_groups_per_block,43
jaleo_me_1500_eco2,cell_area_um2,14007.9
jaleo_me_1500_eco2,core_area_um2,51268.1
jaleo_me_1500_eco2,die_area_um2,53366.4
jaleo_me_1500_eco2,excepted_endpoints,24
jaleo_me_1500_eco2,exceptions,9
jaleo_me_1500_eco2,hold_slack_ns,0.008869
jaleo_me_1500_eco2,max_delays_ns,6.9998
jaleo_me_1500_eco2,period_ns,0.6666
jaleo_me_1500_eco2,power_mw,191.656
jaleo_me_1500_eco2,setup_slack_ns,0.01947
jaleo_me_1500_eco2,synth_cells,71138
jaleo_me_1500_eco2,timed_endpoints,86210
jaleo_me_1500_eco2,wire_length_um,872086
jaleo_me_1500_r3,bench_block_cycles,688
jaleo_me_1500_r3,bench_group_cycles,16
jaleo_me_1500_r3,bench_groups_per_block,43
jaleo_me_1500_r3,cell_area_um2,14007.9
jaleo_me_1500_r3,core_area_um2,51268.1
jaleo_me_1500_r3,die_area_um2,53366.4
jaleo_me_1500_r3,excepted_endpoints,24
jaleo_me_1500_r3,exceptions,9
jaleo_me_1500_r3,hold_slack_ns,0.008869
jaleo_me_1500_r3,max_delays_ns,6.9998
jaleo_me_1500_r3,period_ns,0.6666
jaleo_me_1500_r3,power_mw,191.655
jaleo_me_1500_r3,setup_slack_ns,0.022711
jaleo_me_1500_r3,synth_cells,71047
jaleo_me_1500_r3,timed_endpoints,86208
jaleo_me_1500_r3,wire_length_um,871817
jaleo_me_eco1,bench_block_cycles,688
jaleo_me_eco1,bench_group_cycles,16
jaleo_me_eco1,bench_groups_per_block,43
jaleo_me_eco1,cell_area_um2,13788.2
jaleo_me_eco1,core_area_um2,51268.1
jaleo_me_eco1,die_area_um2,53366.4
jaleo_me_eco1,excepted_endpoints,24
jaleo_me_eco1,exceptions,9
jaleo_me_eco1,hold_slack_ns,0.007278
jaleo_me_eco1,max_delays_ns,7.2221
jaleo_me_eco1,period_ns,0.7407
jaleo_me_eco1,power_mw,170.105
jaleo_me_eco1,setup_slack_ns,0.024465
jaleo_me_eco1,synth_cells,70357
jaleo_me_eco1,timed_endpoints,86048
jaleo_me_eco1,wire_length_um,845345
