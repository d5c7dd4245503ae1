name,figure,value
lbist_engine,bench_cycles,1873
lbist_engine,bench_halt_last_shift_cycles,3
lbist_engine,bench_short_interval_cycles,14
lbist_engine,bench_short_interval_idle_cycles,6
lbist_engine,bench_shortest_interval_cycles,16
lbist_engine,bench_shortest_interval_idle_cycles,4
lbist_engine,bench_switch_idle_cycles,0
lbist_engine,cell_area_um2,416031
lbist_engine,core_area_um2,595769
lbist_engine,die_area_um2,611333
lbist_engine,excepted_endpoints,0
lbist_engine,exceptions,2
lbist_engine,hold_slack_ns,0.069771
lbist_engine,period_ns,8.695
lbist_engine,power_mw,18.0744
lbist_engine,setup_slack_ns,1.49252
lbist_engine,synth_cells,11068
lbist_engine,timed_endpoints,20004
lbist_engine,wire_length_um,939900
lbist_top,bench_alarm_halt_cycles,4
lbist_top,bench_below_shortest_switch_idle_cycles,6
lbist_top,bench_cycles,7713
lbist_top,bench_shortest_switch_idle_cycles,4
lbist_top,bench_switch_idle_cycles,0
lbist_top,cell_area_um2,785615
lbist_top,core_area_um2,5.6323e+06
lbist_top,die_area_um2,5.6964e+06
lbist_top,excepted_endpoints,16
lbist_top,exceptions,6
lbist_top,hold_slack_ns,0.051921
lbist_top,max_delays_ns,2
lbist_top,period_ns,8.695
lbist_top,power_mw,112.763
lbist_top,setup_slack_ns,1.07069
lbist_top,synth_cells,16844
lbist_top,timed_endpoints,42084
lbist_top,wire_length_um,3.3958e+06
