name,figure,value
rltc_port,bench_qp_base_drops_max,1
rltc_port,bench_words_per_cycle,1
rltc_port,cell_area_um2,5964.72
rltc_port,core_area_um2,12485.5
rltc_port,die_area_um2,12973.6
rltc_port,excepted_endpoints,15413
rltc_port,exceptions,24
rltc_port,hold_slack_ns,0.011288
rltc_port,max_delays_ns,13.741
rltc_port,period_ns,0.941176
rltc_port,power_mw,19.0565
rltc_port,setup_slack_ns,0.01584
rltc_port,synth_cells,37782
rltc_port,timed_endpoints,32704
rltc_port,wire_length_um,225348
rltc_port_eco1,bench_qp_base_drops_max,1
rltc_port_eco1,bench_words_per_cycle,1
rltc_port_eco1,cell_area_um2,5915.92
rltc_port_eco1,core_area_um2,12485.5
rltc_port_eco1,die_area_um2,12973.6
rltc_port_eco1,excepted_endpoints,15301
rltc_port_eco1,exceptions,24
rltc_port_eco1,hold_slack_ns,0.008031
rltc_port_eco1,max_delays_ns,13.741
rltc_port_eco1,period_ns,0.941176
rltc_port_eco1,power_mw,26.0689
rltc_port_eco1,setup_slack_ns,0.004841
rltc_port_eco1,synth_cells,38015
rltc_port_eco1,timed_endpoints,32526
rltc_port_eco1,wire_length_um,229058
rltc_top,bench_qp_updates_per_cycle,2
rltc_top,cell_area_um2,6856.96
rltc_top,core_area_um2,103128
rltc_top,die_area_um2,104670
rltc_top,excepted_endpoints,22708
rltc_top,exceptions,31
rltc_top,hold_slack_ns,0.001568
rltc_top,max_delays_ns,16.941
rltc_top,period_ns,0.941176
rltc_top,power_mw,191.762
rltc_top,setup_slack_ns,0.014805
rltc_top,synth_cells,39724
rltc_top,timed_endpoints,46767
rltc_top,wire_length_um,505044
rltc_top_eco1,bench_qp_updates_per_cycle,2
rltc_top_eco1,cell_area_um2,6856.96
rltc_top_eco1,core_area_um2,103128
rltc_top_eco1,die_area_um2,104670
rltc_top_eco1,excepted_endpoints,22708
rltc_top_eco1,exceptions,31
rltc_top_eco1,hold_slack_ns,0.001568
rltc_top_eco1,max_delays_ns,16.941
rltc_top_eco1,period_ns,0.941176
rltc_top_eco1,power_mw,192.262
rltc_top_eco1,setup_slack_ns,0.014805
rltc_top_eco1,synth_cells,39724
rltc_top_eco1,timed_endpoints,46767
rltc_top_eco1,wire_length_um,505044
