name,figure,value
bar_group,bench_step_cycles,134
bar_group,cell_area_um2,345739
bar_group,core_area_um2,626583
bar_group,die_area_um2,662698
bar_group,excepted_endpoints,4218
bar_group,exceptions,5
bar_group,hold_slack_ns,0.033221
bar_group,max_delays_ns,13.333
bar_group,period_ns,13.333
bar_group,power_mw,19.8364
bar_group,setup_slack_ns,0.035122
bar_group,synth_cells,21915
bar_group,timed_endpoints,35065
bar_group,wire_length_um,1.1858e+06
