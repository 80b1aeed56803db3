name,figure,value
floe_cluster,bench_credit_to_grant_cycles,3
floe_cluster,bench_header_latency_cycles,10
floe_cluster,bench_mbist_cycles,2656
floe_cluster,bench_one_bank_flits_per_kcycle,8000
floe_cluster,bench_permutation_flits_per_kcycle,7993
floe_cluster,bench_single_vc_flits_per_kcycle,445
floe_cluster,bench_stride_16_flits_per_kcycle,8000
floe_cluster,bench_stride_1_flits_per_kcycle,8000
floe_cluster,bench_stride_4_flits_per_kcycle,8000
floe_cluster,bench_workload_window_end_ns,5502.5
floe_cluster,bench_workload_window_start_ns,4502.5
floe_cluster,cell_area_um2,4469.73
floe_cluster,core_area_um2,72983.7
floe_cluster,die_area_um2,73829.6
floe_cluster,excepted_endpoints,5612
floe_cluster,exceptions,26
floe_cluster,hold_slack_ns,0.012539
floe_cluster,max_delays_ns,1
floe_cluster,multicycles,19
floe_cluster,period_ns,1
floe_cluster,power_mw,89.7219
floe_cluster,setup_slack_ns,0.026484
floe_cluster,synth_cells,22944
floe_cluster,timed_endpoints,48736
floe_cluster,wire_length_um,767905
floe_cluster_eco,bench_credit_to_grant_cycles,3
floe_cluster_eco,bench_header_latency_cycles,10
floe_cluster_eco,bench_mbist_cycles,2656
floe_cluster_eco,bench_one_bank_flits_per_kcycle,8000
floe_cluster_eco,bench_permutation_flits_per_kcycle,7993
floe_cluster_eco,bench_single_vc_flits_per_kcycle,445
floe_cluster_eco,bench_stride_16_flits_per_kcycle,8000
floe_cluster_eco,bench_stride_1_flits_per_kcycle,8000
floe_cluster_eco,bench_stride_4_flits_per_kcycle,8000
floe_cluster_eco,bench_workload_window_end_ns,5502.5
floe_cluster_eco,bench_workload_window_start_ns,4502.5
floe_cluster_eco,cell_area_um2,4469.73
floe_cluster_eco,core_area_um2,72983.7
floe_cluster_eco,die_area_um2,73829.6
floe_cluster_eco,excepted_endpoints,5612
floe_cluster_eco,exceptions,26
floe_cluster_eco,hold_slack_ns,0.012539
floe_cluster_eco,max_delays_ns,1
floe_cluster_eco,multicycles,19
floe_cluster_eco,nets_rerouted_over_plan,0
floe_cluster_eco,period_ns,1
floe_cluster_eco,power_mw,89.7302
floe_cluster_eco,setup_slack_ns,0.026493
floe_cluster_eco,synth_cells,22992
floe_cluster_eco,timed_endpoints,48736
floe_cluster_eco,wire_length_um,767956
floe_tile,bench_credit_to_grant_cycles,3
floe_tile,bench_header_latency_cycles,10
floe_tile,bench_mbist_cycles,2656
floe_tile,bench_one_bank_flits_per_kcycle,8000
floe_tile,bench_permutation_flits_per_kcycle,7993
floe_tile,bench_single_vc_flits_per_kcycle,445
floe_tile,bench_stride_16_flits_per_kcycle,8000
floe_tile,bench_stride_1_flits_per_kcycle,8000
floe_tile,bench_stride_4_flits_per_kcycle,8000
floe_tile,bench_workload_window_end_ns,5502.5
floe_tile,bench_workload_window_start_ns,4502.5
floe_tile,cell_area_um2,2774.57
floe_tile,core_area_um2,5360.07
floe_tile,die_area_um2,5687.37
floe_tile,excepted_endpoints,0
floe_tile,exceptions,6
floe_tile,hold_slack_ns,0.012829
floe_tile,period_ns,1
floe_tile,power_mw,6.41127
floe_tile,setup_slack_ns,0.046721
floe_tile,synth_cells,10443
floe_tile,timed_endpoints,26268
floe_tile,wire_length_um,98459
floe_tile_eco,bench_credit_to_grant_cycles,3
floe_tile_eco,bench_header_latency_cycles,10
floe_tile_eco,bench_mbist_cycles,2656
floe_tile_eco,bench_one_bank_flits_per_kcycle,8000
floe_tile_eco,bench_permutation_flits_per_kcycle,7993
floe_tile_eco,bench_single_vc_flits_per_kcycle,445
floe_tile_eco,bench_stride_16_flits_per_kcycle,8000
floe_tile_eco,bench_stride_1_flits_per_kcycle,8000
floe_tile_eco,bench_stride_4_flits_per_kcycle,8000
floe_tile_eco,bench_workload_window_end_ns,5502.5
floe_tile_eco,bench_workload_window_start_ns,4502.5
floe_tile_eco,cell_area_um2,2774.57
floe_tile_eco,core_area_um2,5360.07
floe_tile_eco,die_area_um2,5687.37
floe_tile_eco,excepted_endpoints,0
floe_tile_eco,exceptions,6
floe_tile_eco,hold_slack_ns,0.012824
floe_tile_eco,nets_rerouted_over_plan,0
floe_tile_eco,period_ns,1
floe_tile_eco,power_mw,6.41231
floe_tile_eco,setup_slack_ns,0.047642
floe_tile_eco,synth_cells,10448
floe_tile_eco,timed_endpoints,26268
floe_tile_eco,wire_length_um,98540.2
