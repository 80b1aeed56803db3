name,figure,value
floe_tile,bench_credit_to_grant_cycles,3
floe_tile,bench_header_latency_cycles,10
floe_tile,bench_mbist_cycles,2656
floe_tile,bench_one_bank_flits_per_kcycle,8000
floe_tile,bench_single_vc_flits_per_kcycle,445
floe_tile,bench_stride_16_flits_per_kcycle,8000
floe_tile,bench_stride_1_flits_per_kcycle,8000
floe_tile,bench_stride_4_flits_per_kcycle,8000
floe_tile,cell_area_um2,2839.69
floe_tile,core_area_um2,4429.52
floe_tile,die_area_um2,4727.42
floe_tile,excepted_endpoints,0
floe_tile,exceptions,6
floe_tile,hold_slack_ns,0.012349
floe_tile,period_ns,1
floe_tile,setup_slack_ns,0.051907
floe_tile,synth_cells,10115
floe_tile,timed_endpoints,26244
floe_tile,wire_length_um,95618.2
