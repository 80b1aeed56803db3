name,figure,value
floe_tile,bench_credit_to_grant_cycles,3
floe_tile,bench_header_latency_cycles,10
floe_tile,bench_mbist_cycles,2656
floe_tile,bench_one_bank_flits_per_kcycle,8000
floe_tile,bench_peak_flits_per_kcycle,7993
floe_tile,bench_single_vc_flits_per_kcycle,445
floe_tile,bench_stride_16_flits_per_kcycle,8000
floe_tile,bench_stride_1_flits_per_kcycle,8000
floe_tile,bench_stride_4_flits_per_kcycle,8000
floe_tile,cell_area_um2,2823.52
floe_tile,core_area_um2,5460.62
floe_tile,die_area_um2,5790.94
floe_tile,excepted_endpoints,0
floe_tile,exceptions,6
floe_tile,hold_slack_ns,0.012561
floe_tile,period_ns,1
floe_tile,power_mw,5.1292
floe_tile,setup_slack_ns,0.04274
floe_tile,synth_cells,10115
floe_tile,timed_endpoints,26244
floe_tile,wire_length_um,93247.2
