name,figure,value
ceq_port,bench_bank_pair_bits_per_cycle,128
ceq_port,bench_bank_pattern_bits_per_cycle,128
ceq_port,bench_broadcast_bits_per_cycle,128
ceq_port,bench_cycles,7126
ceq_port,bench_cycles_per_commit,2
ceq_port,bench_hot_key_cycles_per_commit,2
ceq_port,bench_pool_bank_cycles_per_commit,2
ceq_port,bench_port_bits_per_cycle,128
ceq_port,bench_random_slot_bits_per_cycle,128
ceq_port,bench_single_queue_bits_per_cycle,128
ceq_port,bench_window_end_ns,5589
ceq_port,bench_window_start_ns,785.4
ceq_port,cell_area_um2,5871.79
ceq_port,core_area_um2,21257.6
ceq_port,die_area_um2,21892.2
ceq_port,excepted_endpoints,0
ceq_port,exceptions,4
ceq_port,hold_slack_ns,0.002509
ceq_port,period_ns,1.2
ceq_port,power_mw,37.0187
ceq_port,setup_slack_ns,0.005162
ceq_port,synth_cells,32185
ceq_port,timed_endpoints,31832
ceq_port,wire_length_um,280912
