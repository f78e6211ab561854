name,figure,value
chinquapin,bench_burst_cycles,1389
chinquapin,bench_idle_end_ns,24680
chinquapin,bench_idle_start_ns,1160
chinquapin,bench_quarter_end_ns,39486
chinquapin,bench_quarter_start_ns,14084
chinquapin,cell_area_um2,10609.8
chinquapin,core_area_um2,22737.8
chinquapin,die_area_um2,24086.2
chinquapin,excepted_endpoints,244
chinquapin,exceptions,14
chinquapin,hold_slack_ns,0.017332
chinquapin,max_delays_ns,1.176
chinquapin,period_ns,1.176
chinquapin,power_mw,32.2532
chinquapin,setup_slack_ns,0.017719
chinquapin,synth_cells,66328
chinquapin,timed_endpoints,38306
chinquapin,wire_length_um,385686
chinquapin_eco,bench_burst_cycles,1389
chinquapin_eco,bench_idle_end_ns,24680
chinquapin_eco,bench_idle_start_ns,1160
chinquapin_eco,bench_quarter_end_ns,39486
chinquapin_eco,bench_quarter_start_ns,14084
chinquapin_eco,cell_area_um2,10624.9
chinquapin_eco,core_area_um2,22737.8
chinquapin_eco,die_area_um2,24086.2
chinquapin_eco,excepted_endpoints,240
chinquapin_eco,exceptions,14
chinquapin_eco,hold_slack_ns,0.017498
chinquapin_eco,max_delays_ns,1.176
chinquapin_eco,period_ns,1.176
chinquapin_eco,power_mw,32.3982
chinquapin_eco,setup_slack_ns,0.016217
chinquapin_eco,synth_cells,66738
chinquapin_eco,timed_endpoints,38302
chinquapin_eco,wire_length_um,387016
