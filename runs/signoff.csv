name,figure,value
rov_slice,bench_accepted_per_cycle,4
rov_slice,bench_cycles,3060
rov_slice,bench_eligible_latency_cycles,10
rov_slice,bench_idle_end_ns,3751.8
rov_slice,bench_idle_start_ns,628.8
rov_slice,bench_issued_per_cycle,4
rov_slice,bench_overlap_drain_per_cycle,1
rov_slice,bench_random_accepted_per_cycle,2.783
rov_slice,bench_random_issued_per_cycle,2.788
rov_slice,bench_reorder_accepted_per_cycle,4
rov_slice,bench_reorder_issued_per_cycle,4
rov_slice,bench_workload_end_ns,2966.9
rov_slice,bench_workload_start_ns,468.5
rov_slice,cell_area_um2,3603.2
rov_slice,core_area_um2,7707.57
rov_slice,die_area_um2,8062.16
rov_slice,excepted_endpoints,0
rov_slice,exceptions,2
rov_slice,hold_slack_ns,0.005866
rov_slice,period_ns,1.04167
rov_slice,power_mw,34.3871
rov_slice,setup_slack_ns,0.013211
rov_slice,synth_cells,19291
rov_slice,timed_endpoints,20600
rov_slice,wire_length_um,185289
rov_slice_eco,bench_accepted_per_cycle,4
rov_slice_eco,bench_cycles,3060
rov_slice_eco,bench_eligible_latency_cycles,10
rov_slice_eco,bench_idle_end_ns,3604
rov_slice_eco,bench_idle_start_ns,604
rov_slice_eco,bench_issued_per_cycle,4
rov_slice_eco,bench_overlap_drain_per_cycle,1
rov_slice_eco,bench_random_accepted_per_cycle,2.783
rov_slice_eco,bench_random_issued_per_cycle,2.788
rov_slice_eco,bench_reorder_accepted_per_cycle,4
rov_slice_eco,bench_reorder_issued_per_cycle,4
rov_slice_eco,bench_workload_end_ns,2850
rov_slice_eco,bench_workload_start_ns,450
rov_slice_eco,cell_area_um2,3603.83
rov_slice_eco,core_area_um2,7707.57
rov_slice_eco,die_area_um2,8062.16
rov_slice_eco,eco_changed_cells,97
rov_slice_eco,excepted_endpoints,0
rov_slice_eco,exceptions,2
rov_slice_eco,hold_slack_ns,0.008114
rov_slice_eco,period_ns,1
rov_slice_eco,power_mw,35.2994
rov_slice_eco,setup_slack_ns,0.012605
rov_slice_eco,synth_cells,21430
rov_slice_eco,timed_endpoints,20600
rov_slice_eco,wire_length_um,185256
rov_ticket,bench_accepted_per_cycle,4
rov_ticket,bench_cycles,3060
rov_ticket,bench_eligible_latency_cycles,10
rov_ticket,bench_idle_end_ns,3751.8
rov_ticket,bench_idle_start_ns,628.8
rov_ticket,bench_issued_per_cycle,4
rov_ticket,bench_overlap_drain_per_cycle,1
rov_ticket,bench_random_accepted_per_cycle,2.783
rov_ticket,bench_random_issued_per_cycle,2.788
rov_ticket,bench_reorder_accepted_per_cycle,4
rov_ticket,bench_reorder_issued_per_cycle,4
rov_ticket,bench_workload_end_ns,2966.9
rov_ticket,bench_workload_start_ns,468.5
rov_ticket,cell_area_um2,5582.73
rov_ticket,core_area_um2,9076.46
rov_ticket,die_area_um2,9473.03
rov_ticket,excepted_endpoints,0
rov_ticket,exceptions,2
rov_ticket,hold_slack_ns,0.008113
rov_ticket,period_ns,1.04167
rov_ticket,power_mw,6.88102
rov_ticket,setup_slack_ns,0.02125
rov_ticket,synth_cells,25091
rov_ticket,timed_endpoints,37420
rov_ticket,wire_length_um,355844
rov_ticket_eco,bench_accepted_per_cycle,4
rov_ticket_eco,bench_cycles,3060
rov_ticket_eco,bench_eligible_latency_cycles,10
rov_ticket_eco,bench_idle_end_ns,3604
rov_ticket_eco,bench_idle_start_ns,604
rov_ticket_eco,bench_issued_per_cycle,4
rov_ticket_eco,bench_overlap_drain_per_cycle,1
rov_ticket_eco,bench_random_accepted_per_cycle,2.783
rov_ticket_eco,bench_random_issued_per_cycle,2.788
rov_ticket_eco,bench_reorder_accepted_per_cycle,4
rov_ticket_eco,bench_reorder_issued_per_cycle,4
rov_ticket_eco,bench_workload_end_ns,2850
rov_ticket_eco,bench_workload_start_ns,450
rov_ticket_eco,cell_area_um2,5583.45
rov_ticket_eco,core_area_um2,9076.46
rov_ticket_eco,die_area_um2,9473.03
rov_ticket_eco,eco_changed_cells,26
rov_ticket_eco,excepted_endpoints,0
rov_ticket_eco,exceptions,2
rov_ticket_eco,hold_slack_ns,0.008114
rov_ticket_eco,period_ns,1
rov_ticket_eco,power_mw,7.16297
rov_ticket_eco,setup_slack_ns,0.010702
rov_ticket_eco,synth_cells,25923
rov_ticket_eco,timed_endpoints,37420
rov_ticket_eco,wire_length_um,355940
rov_top,bench_accepted_per_cycle,4
rov_top,bench_cycles,3060
rov_top,bench_eligible_latency_cycles,10
rov_top,bench_idle_end_ns,3751.8
rov_top,bench_idle_start_ns,628.8
rov_top,bench_issued_per_cycle,4
rov_top,bench_overlap_drain_per_cycle,1
rov_top,bench_random_accepted_per_cycle,2.783
rov_top,bench_random_issued_per_cycle,2.788
rov_top,bench_reorder_accepted_per_cycle,4
rov_top,bench_reorder_issued_per_cycle,4
rov_top,bench_workload_end_ns,2966.9
rov_top,bench_workload_start_ns,468.5
rov_top,cell_area_um2,2953.86
rov_top,core_area_um2,58996.5
rov_top,die_area_um2,60066.8
rov_top,excepted_endpoints,1367
rov_top,exceptions,8
rov_top,hold_slack_ns,-0.054011
rov_top,max_delays_ns,1
rov_top,period_ns,1.04167
rov_top,power_mw,158.26
rov_top,setup_slack_ns,-0.020208
rov_top,synth_cells,11814
rov_top,timed_endpoints,16600
rov_top,wire_length_um,293152
