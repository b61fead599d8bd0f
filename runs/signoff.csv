name,figure,value
bar_group,bench_step_cycles,134
bar_group,cell_area_um2,351364
bar_group,core_area_um2,626583
bar_group,die_area_um2,662698
bar_group,excepted_endpoints,4228
bar_group,exceptions,5
bar_group,hold_slack_ns,0.062096
bar_group,max_delays_ns,13.333
bar_group,period_ns,13.333
bar_group,power_mw,19.9356
bar_group,setup_slack_ns,0.122414
bar_group,synth_cells,22036
bar_group,timed_endpoints,35065
bar_group,wire_length_um,1.18336e+06
rotor_engine,bench_step_cycles,134
rotor_engine,cell_area_um2,461850
rotor_engine,core_area_um2,7.20433e+06
rotor_engine,die_area_um2,7.31782e+06
rotor_engine,excepted_endpoints,5152
rotor_engine,exceptions,15
rotor_engine,hold_slack_ns,0.01912
rotor_engine,max_delays_ns,13.333
rotor_engine,period_ns,13.333
rotor_engine,power_mw,170.987
rotor_engine,setup_slack_ns,0.203396
rotor_engine,synth_cells,29146
rotor_engine,timed_endpoints,33754
rotor_engine,wire_length_um,2.7675e+06
