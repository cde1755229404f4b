name,figure,value
helenium,bench_ack_to_complete_cycles,5
helenium,bench_all_die_per_kcycle,500
helenium,bench_data_to_output_cycles,5
helenium,bench_intake_per_kcycle,1000
helenium,bench_port_flits_per_kcycle,1000
helenium,bench_request_to_flit_cycles,3
helenium,cell_area_um2,7887.84
helenium,core_area_um2,53833.8
helenium,die_area_um2,56090.5
helenium,excepted_endpoints,56
helenium,exceptions,9
helenium,hold_slack_ns,0.012625
helenium,max_delays_ns,1
helenium,period_ns,1
helenium,power_mw,155.075
helenium,setup_slack_ns,0.089276
helenium,synth_cells,37869
helenium,timed_endpoints,46027
helenium,wire_length_um,628443
helenium_port,bench_ack_to_complete_cycles,5
helenium_port,bench_all_die_per_kcycle,500
helenium_port,bench_data_to_output_cycles,5
helenium_port,bench_intake_per_kcycle,1000
helenium_port,bench_port_flits_per_kcycle,1000
helenium_port,bench_request_to_flit_cycles,3
helenium_port,cell_area_um2,3287.88
helenium_port,core_area_um2,4777.57
helenium_port,die_area_um2,5080.84
helenium_port,excepted_endpoints,4884
helenium_port,exceptions,11
helenium_port,hold_slack_ns,0.003517
helenium_port,max_delays_ns,1
helenium_port,period_ns,1
helenium_port,power_mw,9.23794
helenium_port,setup_slack_ns,0.003889
helenium_port,synth_cells,16625
helenium_port,timed_endpoints,23640
helenium_port,wire_length_um,101753
