name,figure,value
ipe,bench_cycles_per_lookup,9.73
ipe,cell_area_um2,8954.57
ipe,core_area_um2,40413.3
ipe,die_area_um2,42216.8
ipe,excepted_endpoints,520
ipe,exceptions,11
ipe,hold_slack_ns,0.013626
ipe,max_delays_ns,1.111
ipe,period_ns,1.111
ipe,power_mw,68.6422
ipe,setup_slack_ns,0.095129
ipe,synth_cells,47025
ipe,timed_endpoints,46476
ipe,wire_length_um,599033
