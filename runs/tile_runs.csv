run,vc_depth,stage,wns_ps,tns_ps,hold_ps,overflow,router_drc,cells,cell_area_um2,utilization_pct
tile_r1,4,synth,-3,,,,,8359,1553.2,
tile_r1,4,3_place,44.7,0.0,-11.0,,,9545,1883.9,54.7
tile_r1,4,4_cts,29.2,0.0,10.0,,,11634,2089.9,60.6
tile_r1,4,5_grt,12.8,0.0,10.0,0,,11883,2105.4,61.1
tile_r1,4,final,14.8,0.0,8.7,0,0,11883,2105.4,61.1
tile_r2,6,synth,2,,,,,9678,1915.0,
tile_r2,6,3_place,53.6,0.0,-11.0,,,11157,2362.3,54.4
tile_r2,6,5_grt,19.5,0.0,10.0,0,,14043,2641.7,60.9
tile_r2,6,final,-3.5,-7.1,8.2,0,0,14043,2641.7,60.9
tile_r3,6,3_place,53.6,0.0,-11.0,,,11157,2362.3,54.4
tile_r3,6,4_cts,22.1,0.0,10.0,,,13720,2614.2,60.2
tile_r3,6,5_grt,30.5,0.0,10.0,0,,14050,2639.3,60.8
tile_r3,6,6_route,24.5,0.0,2.7,0,0,14050,2639.3,60.8
tile_r3,6,final,20.3,0.0,8.4,0,0,14050,2639.3,60.8
tile_r4,6,synth,,,,,,10115,,
tile_r4,6,3_place,49.2,0.0,-10.6,,,11604,2430.2,54.9
tile_r4,6,4_cts,19.0,0.0,7.6,,,14303,2683.9,60.6
tile_r4,6,5_grt,25.9,0.0,10.0,0,,15027,2751.1,62.1
tile_r4,6,final,28.4,0.0,6.1,0,0,15027,2751.1,62.1
tile_r4,6,signoff,57.9,,5.8,,0,15027,2751.1,62.6
tile_r5,6,3_place,49.2,0.0,-10.6,,,11604,2430.2,54.9
tile_r5,6,5_grt,27.6,0.0,15.0,0,,15958,2834.9,64.0
tile_r5,6,final,29.3,0.0,12.0,0,0,15958,2834.9,64.0
tile_r5,6,signoff,61.6,,11.6,,0,15958,2834.9,64.5
tile_r6,6,final,28.8,0.0,12.5,0,0,15994,2839.7,64.1
tile_r6,6,signoff,51.9,,12.3,,0,15994,2839.7,64.6
tile_r7,6,synth,10,,,,,10115,1970.7,
tile_r7,6,4_cts,15.6,0.0,9.6,,,14428,2670.3,48.9
tile_r7,6,5_grt,24.5,0.0,15.0,0,,15714,2793.5,51.2
tile_r7,6,6_route,51.2,0.0,3.0,0,0,15714,2793.5,51.2
tile_r7,6,final,32.6,0.0,11.6,0,0,15714,2793.5,51.2
tile_r7,6,signoff,41.3,,11.7,,0,15714,2793.5,51.2
tile_r8,6,3_place,53.5,0.0,-10.5,,,11564,2427.5,44.5
tile_r8,6,4_cts,10.1,0.0,8.8,,,14407,2703.8,49.5
tile_r8,6,5_grt,33.4,0.0,15.0,0,,15890,2823.5,51.7
tile_r8,6,6_route,38.9,0.0,2.0,0,0,15890,2823.5,51.7
tile_r8,6,final,33.6,0.0,13.2,0,0,15890,2823.5,51.7
tile_r9,6,signoff,42.7,,12.6,,0,15890,2823.5,51.7
tile_r10,6,signoff,42.7,,12.6,,0,15890,2823.5,51.7
tile_r12,6,4_cts,25.7,0.0,10.6,,,14597,2679.4,50.7
tile_r12,6,5_grt,19.1,0.0,15.0,0,,15697,2724.8,51.5
tile_r12,6,6_route,27.4,0.0,-5.6,0,0,15697,2724.8,51.5
tile_r12,6,final,17.8,0.0,12.6,0,0,15697,2724.8,51.5
tile_r12,6,signoff,30.9,,11.7,,0,15697,2724.8,52.0
tile_r13,6,3_place,50.6,0.0,-11.1,,,12088,2474.1,46.2
tile_r13,6,4_cts,21.3,0.0,10.1,,,15232,2711.4,50.6
tile_r13,6,5_grt,17.5,0.0,15.0,0,,16567,2784.5,51.9
tile_r13,6,final,32.5,0.0,9.6,0,0,16567,2784.5,51.9
tile_r14,6,3_place,47.3,0.0,-11.2,,,12044,2454.3,45.8
tile_r14,6,4_cts,23.9,0.0,9.5,,,15161,2697.1,50.3
tile_r14,6,5_grt,19.9,0.0,15.0,0,,16576,2774.6,51.8
tile_r14,6,6_eco,20.6,0.0,13.3,0,0,16576,2774.6,51.8
tile_r14,6,final,48.5,0.0,11.3,0,0,16576,2774.6,51.8
tile_r14,6,signoff,46.7,,12.8,,0,16576,2774.6,52.2
tile_r15,6,eco_metal,,,,,0,16576,2774.6,51.8
tile_r15,6,signoff,47.6,,12.8,,0,16576,2774.6,52.2
