name,figure,value
ipe,bench_cycles_per_lookup,9.73
ipe,cell_area_um2,8970.23
ipe,core_area_um2,38522.2
ipe,die_area_um2,40283.4
ipe,excepted_endpoints,520
ipe,exceptions,11
ipe,hold_slack_ns,0.008872
ipe,max_delays_ns,1.111
ipe,period_ns,1.111
ipe,power_mw,69.004
ipe,setup_slack_ns,0.055953
ipe,synth_cells,47025
ipe,timed_endpoints,45894
ipe,wire_length_um,593393
