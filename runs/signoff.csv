name,figure,value
u3a,bench_hub_dn_gbps,36
u3a,bench_hub_up_gbps,36
u3a,bench_idle_end_ns,7050.7
u3a,bench_idle_start_ns,1716.7
u3a,bench_lgood_latency_cycles,3
u3a,bench_workload_end_ns,10286.6
u3a,bench_workload_start_ns,1752.2
u3a,cell_area_um2,7715.79
u3a,core_area_um2,18662.4
u3a,die_area_um2,19894.1
u3a,excepted_endpoints,228
u3a,exceptions,8
u3a,hold_slack_ns,0.00317
u3a,max_delays_ns,10.8889
u3a,period_ns,0.888889
u3a,power_mw,66.0047
u3a,setup_slack_ns,0.004035
u3a,synth_cells,44209
u3a,timed_endpoints,39553
u3a,wire_length_um,390716
u3a_idle,bench_hub_dn_gbps,36
u3a_idle,bench_hub_up_gbps,36
u3a_idle,bench_idle_end_ns,7050.7
u3a_idle,bench_idle_start_ns,1716.7
u3a_idle,bench_idle_wake_extra_second_cycles,0
u3a_idle,bench_idle_wake_extra_second_step,0
u3a_idle,bench_idle_wake_extra_wake_cycles,0
u3a_idle,bench_idle_wake_idle_entries,144
u3a_idle,bench_idle_wake_running_phase0_cycles,33
u3a_idle,bench_idle_wake_running_phase1_cycles,32
u3a_idle,bench_idle_wake_running_phase2_cycles,35
u3a_idle,bench_idle_wake_running_phase3_cycles,34
u3a_idle,bench_lgood_latency_cycles,3
u3a_idle,bench_workload_end_ns,10286.6
u3a_idle,bench_workload_start_ns,1752.2
u3a_idle,cell_area_um2,7717.43
u3a_idle,core_area_um2,18662.4
u3a_idle,die_area_um2,19894.1
u3a_idle,excepted_endpoints,228
u3a_idle,exceptions,8
u3a_idle,hold_slack_ns,0.003163
u3a_idle,max_delays_ns,10.8889
u3a_idle,period_ns,0.888889
u3a_idle,power_mw,66.0094
u3a_idle,setup_slack_ns,0.004016
u3a_idle,synth_cells,44257
u3a_idle,timed_endpoints,39561
u3a_idle,wire_length_um,390872
