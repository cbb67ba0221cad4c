name,figure,value
u3a,bench_hub_dn_gbps,36
u3a,bench_hub_up_gbps,36
u3a,bench_idle_end_ns,7029.3
u3a,bench_idle_start_ns,1695.3
u3a,bench_idle_wake_extra_second_cycles,0
u3a,bench_idle_wake_extra_second_step,0
u3a,bench_idle_wake_extra_wake_cycles,0
u3a,bench_idle_wake_idle_entries,144
u3a,bench_idle_wake_running_phase0_cycles,33
u3a,bench_idle_wake_running_phase1_cycles,32
u3a,bench_idle_wake_running_phase2_cycles,35
u3a,bench_idle_wake_running_phase3_cycles,34
u3a,bench_lgood_latency_cycles,3
u3a,bench_workload_end_ns,10283.1
u3a,bench_workload_start_ns,1748.7
u3a,cell_area_um2,7869.13
u3a,core_area_um2,18662.4
u3a,die_area_um2,19894.1
u3a,excepted_endpoints,238
u3a,exceptions,8
u3a,hold_slack_ns,0.002766
u3a,max_delays_ns,10.8889
u3a,period_ns,0.888889
u3a,power_mw,66.1021
u3a,setup_slack_ns,0.000679
u3a,synth_cells,44232
u3a,timed_endpoints,39583
u3a,wire_length_um,391907
u3a_metal,bench_hub_dn_gbps,36
u3a_metal,bench_hub_up_gbps,36
u3a_metal,bench_idle_end_ns,7050.7
u3a_metal,bench_idle_start_ns,1716.7
u3a_metal,bench_idle_wake_extra_second_cycles,0
u3a_metal,bench_idle_wake_extra_second_step,0
u3a_metal,bench_idle_wake_extra_wake_cycles,0
u3a_metal,bench_idle_wake_idle_entries,144
u3a_metal,bench_idle_wake_running_phase0_cycles,33
u3a_metal,bench_idle_wake_running_phase1_cycles,32
u3a_metal,bench_idle_wake_running_phase2_cycles,35
u3a_metal,bench_idle_wake_running_phase3_cycles,34
u3a_metal,bench_lgood_latency_cycles,3
u3a_metal,bench_workload_end_ns,10286.6
u3a_metal,bench_workload_start_ns,1752.2
u3a_metal,cell_area_um2,7882.47
u3a_metal,core_area_um2,18662.4
u3a_metal,die_area_um2,19894.1
u3a_metal,excepted_endpoints,228
u3a_metal,exceptions,8
u3a_metal,hold_slack_ns,0.002063
u3a_metal,max_delays_ns,10.8889
u3a_metal,period_ns,0.888889
u3a_metal,power_mw,66.0112
u3a_metal,setup_slack_ns,0.010823
u3a_metal,synth_cells,44257
u3a_metal,timed_endpoints,39561
u3a_metal,wire_length_um,393915
