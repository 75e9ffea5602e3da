name,figure,value
ipe,bench_cycles_per_lookup,9.73
ipe,cell_area_um2,8203.85
ipe,core_area_um2,40413.3
ipe,die_area_um2,42216.8
ipe,excepted_endpoints,520
ipe,exceptions,11
ipe,hold_slack_ns,0.013516
ipe,max_delays_ns,1.111
ipe,period_ns,1.111
ipe,power_mw,68.1936
ipe,setup_slack_ns,0.054404
ipe,synth_cells,47492
ipe,timed_endpoints,46424
ipe,wire_length_um,653384
ipe_1ghz,bench_cycles_per_lookup,9.36
ipe_1ghz,cell_area_um2,8293.83
ipe_1ghz,core_area_um2,40413.3
ipe_1ghz,die_area_um2,42216.8
ipe_1ghz,excepted_endpoints,524
ipe_1ghz,exceptions,11
ipe_1ghz,hold_slack_ns,0.012455
ipe_1ghz,max_delays_ns,1.5
ipe_1ghz,period_ns,1
ipe_1ghz,power_mw,76.0394
ipe_1ghz,setup_slack_ns,0.055873
ipe_1ghz,synth_cells,48292
ipe_1ghz,timed_endpoints,46454
ipe_1ghz,wire_length_um,671189
ipe_1ghz_power,bench_cycles_per_lookup,9.36
ipe_1ghz_power,cell_area_um2,8299.15
ipe_1ghz_power,core_area_um2,40413.3
ipe_1ghz_power,die_area_um2,42216.8
ipe_1ghz_power,excepted_endpoints,524
ipe_1ghz_power,exceptions,11
ipe_1ghz_power,hold_slack_ns,0.012331
ipe_1ghz_power,max_delays_ns,1.5
ipe_1ghz_power,period_ns,1
ipe_1ghz_power,power_mw,51.3218
ipe_1ghz_power,setup_slack_ns,0.055873
ipe_1ghz_power,synth_cells,48214
ipe_1ghz_power,timed_endpoints,45218
ipe_1ghz_power,wire_length_um,671704
ipe_eco,bench_cycles_per_lookup,9.73
ipe_eco,cell_area_um2,8216.15
ipe_eco,core_area_um2,40413.3
ipe_eco,die_area_um2,42216.8
ipe_eco,excepted_endpoints,524
ipe_eco,exceptions,11
ipe_eco,hold_slack_ns,0.013516
ipe_eco,max_delays_ns,1.611
ipe_eco,period_ns,1.111
ipe_eco,power_mw,68.0912
ipe_eco,setup_slack_ns,0.05489
ipe_eco,synth_cells,47333
ipe_eco,timed_endpoints,46444
ipe_eco,wire_length_um,654705
ipe_power,bench_cycles_per_lookup,9.73
ipe_power,cell_area_um2,8221.25
ipe_power,core_area_um2,40413.3
ipe_power,die_area_um2,42216.8
ipe_power,excepted_endpoints,524
ipe_power,exceptions,11
ipe_power,hold_slack_ns,0.013365
ipe_power,max_delays_ns,1.611
ipe_power,period_ns,1.111
ipe_power,power_mw,45.7231
ipe_power,setup_slack_ns,0.054888
ipe_power,synth_cells,47369
ipe_power,timed_endpoints,45208
ipe_power,wire_length_um,655133
