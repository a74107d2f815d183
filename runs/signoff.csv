name,figure,value
pollux_pfe,bench_cycles,25497
pollux_pfe,bench_fault_records_per_cycle,1
pollux_pfe,bench_intake_beats_per_cycle,1
pollux_pfe,bench_intake_held_closed_entries,0
pollux_pfe,bench_intake_held_cycles_few_entries,0
pollux_pfe,bench_intake_held_cycles_no_credit,0
pollux_pfe,bench_intake_held_cycles_queue_full,0
pollux_pfe,bench_intake_held_open_entries,0
pollux_pfe,bench_port_mismatches,0
pollux_pfe,bench_queue_writes_in_write_stall,326
pollux_pfe,bench_replay_latency_cycles,2
pollux_pfe,bench_walk_loads_held_over_joins,217
pollux_pfe,cell_area_um2,10641.4
pollux_pfe,core_area_um2,45591.7
pollux_pfe,die_area_um2,47428.2
pollux_pfe,excepted_endpoints,624
pollux_pfe,exceptions,17
pollux_pfe,hold_slack_ns,0.011762
pollux_pfe,max_delays_ns,10.909
pollux_pfe,period_ns,0.909
pollux_pfe,power_mw,89.8529
pollux_pfe,setup_slack_ns,0.041999
pollux_pfe,synth_cells,49122
pollux_pfe,timed_endpoints,70717
pollux_pfe,wire_length_um,673333
pollux_pfe_1200,bench_cycles,25601
pollux_pfe_1200,bench_fault_records_per_cycle,1
pollux_pfe_1200,bench_intake_beats_per_cycle,1
pollux_pfe_1200,bench_intake_held_closed_entries,0
pollux_pfe_1200,bench_intake_held_cycles_few_entries,0
pollux_pfe_1200,bench_intake_held_cycles_no_credit,0
pollux_pfe_1200,bench_intake_held_cycles_queue_full,0
pollux_pfe_1200,bench_intake_held_open_entries,0
pollux_pfe_1200,bench_port_mismatches,0
pollux_pfe_1200,bench_queue_writes_in_write_stall,340
pollux_pfe_1200,bench_replay_latency_cycles,2
pollux_pfe_1200,bench_walk_loads_held_over_joins,213
pollux_pfe_1200,cell_area_um2,10768.1
pollux_pfe_1200,core_area_um2,45591.7
pollux_pfe_1200,die_area_um2,47428.2
pollux_pfe_1200,excepted_endpoints,624
pollux_pfe_1200,exceptions,17
pollux_pfe_1200,hold_slack_ns,0.011458
pollux_pfe_1200,max_delays_ns,10.833
pollux_pfe_1200,period_ns,0.833
pollux_pfe_1200,power_mw,98.5237
pollux_pfe_1200,setup_slack_ns,0.032375
pollux_pfe_1200,synth_cells,49542
pollux_pfe_1200,timed_endpoints,70717
pollux_pfe_1200,wire_length_um,678271
pollux_pfe_compact,bench_cycles,25497
pollux_pfe_compact,bench_fault_records_per_cycle,1
pollux_pfe_compact,bench_intake_beats_per_cycle,1
pollux_pfe_compact,bench_intake_held_closed_entries,0
pollux_pfe_compact,bench_intake_held_cycles_few_entries,0
pollux_pfe_compact,bench_intake_held_cycles_no_credit,0
pollux_pfe_compact,bench_intake_held_cycles_queue_full,0
pollux_pfe_compact,bench_intake_held_open_entries,0
pollux_pfe_compact,bench_port_mismatches,0
pollux_pfe_compact,bench_queue_writes_in_write_stall,326
pollux_pfe_compact,bench_replay_latency_cycles,2
pollux_pfe_compact,bench_walk_loads_held_over_joins,217
pollux_pfe_compact,cell_area_um2,10736.7
pollux_pfe_compact,core_area_um2,36231.3
pollux_pfe_compact,die_area_um2,37867
pollux_pfe_compact,excepted_endpoints,624
pollux_pfe_compact,exceptions,17
pollux_pfe_compact,hold_slack_ns,0.012035
pollux_pfe_compact,max_delays_ns,10.909
pollux_pfe_compact,period_ns,0.909
pollux_pfe_compact,power_mw,90.4591
pollux_pfe_compact,setup_slack_ns,0.045432
pollux_pfe_compact,synth_cells,49122
pollux_pfe_compact,timed_endpoints,70717
pollux_pfe_compact,wire_length_um,733002
pollux_pfe_compact_1200,bench_cycles,25601
pollux_pfe_compact_1200,bench_fault_records_per_cycle,1
pollux_pfe_compact_1200,bench_intake_beats_per_cycle,1
pollux_pfe_compact_1200,bench_intake_held_closed_entries,0
pollux_pfe_compact_1200,bench_intake_held_cycles_few_entries,0
pollux_pfe_compact_1200,bench_intake_held_cycles_no_credit,0
pollux_pfe_compact_1200,bench_intake_held_cycles_queue_full,0
pollux_pfe_compact_1200,bench_intake_held_open_entries,0
pollux_pfe_compact_1200,bench_port_mismatches,0
pollux_pfe_compact_1200,bench_queue_writes_in_write_stall,340
pollux_pfe_compact_1200,bench_replay_latency_cycles,2
pollux_pfe_compact_1200,bench_walk_loads_held_over_joins,213
pollux_pfe_compact_1200,cell_area_um2,10997.5
pollux_pfe_compact_1200,core_area_um2,36231.3
pollux_pfe_compact_1200,die_area_um2,37867
pollux_pfe_compact_1200,excepted_endpoints,624
pollux_pfe_compact_1200,exceptions,17
pollux_pfe_compact_1200,hold_slack_ns,0.01099
pollux_pfe_compact_1200,max_delays_ns,10.833
pollux_pfe_compact_1200,period_ns,0.833
pollux_pfe_compact_1200,power_mw,98.3161
pollux_pfe_compact_1200,setup_slack_ns,0.030594
pollux_pfe_compact_1200,synth_cells,49542
pollux_pfe_compact_1200,timed_endpoints,70717
pollux_pfe_compact_1200,wire_length_um,725707
