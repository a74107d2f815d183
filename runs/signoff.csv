name,figure,value
pollux_pfe,bench_port_mismatches,0
pollux_pfe,bench_replay_latency_cycles,0
pollux_pfe,cell_area_um2,11393.4
pollux_pfe,core_area_um2,46399.2
pollux_pfe,die_area_um2,48239.4
pollux_pfe,excepted_endpoints,9899
pollux_pfe,exceptions,18
pollux_pfe,hold_slack_ns,0.007164
pollux_pfe,max_delays_ns,14.909
pollux_pfe,period_ns,0.909
pollux_pfe,power_mw,90.7944
pollux_pfe,setup_slack_ns,0.052936
pollux_pfe,synth_cells,50417
pollux_pfe,timed_endpoints,73422
pollux_pfe,wire_length_um,661005
