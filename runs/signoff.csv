name,figure,value
pollux_pfe,bench_cycles,25593
pollux_pfe,bench_fault_records_per_cycle,1
pollux_pfe,bench_intake_beats_per_cycle,1
pollux_pfe,bench_port_mismatches,0
pollux_pfe,bench_replay_latency_cycles,2
pollux_pfe,cell_area_um2,10860.5
pollux_pfe,core_area_um2,45516.9
pollux_pfe,die_area_um2,47376.5
pollux_pfe,excepted_endpoints,622
pollux_pfe,exceptions,17
pollux_pfe,hold_slack_ns,0.009495
pollux_pfe,max_delays_ns,10.909
pollux_pfe,period_ns,0.909
pollux_pfe,power_mw,89.6322
pollux_pfe,setup_slack_ns,0.045309
pollux_pfe,synth_cells,48242
pollux_pfe,timed_endpoints,70653
pollux_pfe,wire_length_um,629401
