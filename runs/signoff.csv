name,figure,value
rltc_port,bench_words_per_cycle,1
rltc_port,cell_area_um2,6180.04
rltc_port,core_area_um2,14292.5
rltc_port,die_area_um2,14814.3
rltc_port,excepted_endpoints,15267
rltc_port,exceptions,24
rltc_port,hold_slack_ns,0.007464
rltc_port,max_delays_ns,13.741
rltc_port,period_ns,0.941176
rltc_port,power_mw,26.0475
rltc_port,setup_slack_ns,0.009099
rltc_port,synth_cells,37906
rltc_port,timed_endpoints,19612
rltc_port,wire_length_um,220343
