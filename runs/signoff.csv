name,figure,value
helenium,bench_ack_to_complete_cycles,5
helenium,bench_all_die_per_kcycle,500
helenium,bench_data_to_output_cycles,5
helenium,bench_full_rate_per_kcycle,1000
helenium,bench_full_rate_round_trip_cycles,64
helenium,bench_intake_per_kcycle,1000
helenium,bench_port_flits_per_kcycle,1000
helenium,bench_request_to_flit_cycles,3
helenium,cell_area_um2,8936.04
helenium,core_area_um2,48729.2
helenium,die_area_um2,50916.4
helenium,excepted_endpoints,56
helenium,exceptions,9
helenium,hold_slack_ns,0.011091
helenium,max_delays_ns,1
helenium,period_ns,1
helenium,power_mw,155.43
helenium,setup_slack_ns,0.007033
helenium,synth_cells,41372
helenium,timed_endpoints,48860
helenium,wire_length_um,860525
helenium_eco1,bench_ack_to_complete_cycles,5
helenium_eco1,bench_all_die_per_kcycle,500
helenium_eco1,bench_data_to_output_cycles,5
helenium_eco1,bench_intake_per_kcycle,1000
helenium_eco1,bench_port_flits_per_kcycle,1000
helenium_eco1,bench_request_to_flit_cycles,3
helenium_eco1,cell_area_um2,8275.2
helenium_eco1,core_area_um2,48729.2
helenium_eco1,die_area_um2,50916.4
helenium_eco1,excepted_endpoints,56
helenium_eco1,exceptions,9
helenium_eco1,hold_slack_ns,0.009008
helenium_eco1,max_delays_ns,1
helenium_eco1,period_ns,1
helenium_eco1,power_mw,155.961
helenium_eco1,setup_slack_ns,0.089316
helenium_eco1,synth_cells,38438
helenium_eco1,timed_endpoints,46265
helenium_eco1,wire_length_um,712381
helenium_port,bench_ack_to_complete_cycles,5
helenium_port,bench_all_die_per_kcycle,500
helenium_port,bench_data_to_output_cycles,5
helenium_port,bench_full_rate_per_kcycle,1000
helenium_port,bench_full_rate_round_trip_cycles,64
helenium_port,bench_intake_per_kcycle,1000
helenium_port,bench_port_flits_per_kcycle,1000
helenium_port,bench_request_to_flit_cycles,3
helenium_port,cell_area_um2,3285.53
helenium_port,core_area_um2,4777.57
helenium_port,die_area_um2,5080.84
helenium_port,excepted_endpoints,4884
helenium_port,exceptions,11
helenium_port,hold_slack_ns,0.003229
helenium_port,max_delays_ns,1
helenium_port,period_ns,1
helenium_port,power_mw,8.93057
helenium_port,setup_slack_ns,0.028582
helenium_port,synth_cells,16772
helenium_port,timed_endpoints,23680
helenium_port,wire_length_um,104333
