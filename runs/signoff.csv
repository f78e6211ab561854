name,figure,value
chinquapin,bench_burst_cycles,1389
chinquapin,bench_idle_end_ns,24680
chinquapin,bench_idle_start_ns,1160
chinquapin,bench_quarter_end_ns,39486
chinquapin,bench_quarter_start_ns,14084
chinquapin,cell_area_um2,10357.5
chinquapin,core_area_um2,22737.8
chinquapin,die_area_um2,24086.2
chinquapin,excepted_endpoints,240
chinquapin,exceptions,14
chinquapin,hold_slack_ns,0.00484
chinquapin,max_delays_ns,1.176
chinquapin,period_ns,1.176
chinquapin,power_mw,31.8311
chinquapin,setup_slack_ns,0.011339
chinquapin,synth_cells,66731
chinquapin,timed_endpoints,38190
chinquapin,wire_length_um,384565
