run,tile_run,stage,wns_ps,tns_ps,hold_ps,overflow,router_drc,cells,cell_area_um2,utilization_pct
cluster_r1,tile_r7,synth,,,,,,22723,,
cluster_r1,tile_r7,3_place,57.5,0.0,7.0,,,37626,53770.3,72.4
cluster_r1,tile_r7,4_cts,0.7,0.0,10.0,,,37667,53842.1,72.5
cluster_r1,tile_r7,5_grt,-90.7,-2373.9,10.0,12% of die over capacity,,49248,54889.5,73.9
cluster_r1,tile_r7,6_route,72.1,0.0,-2.4,,125,49248,54889.5,73.9
cluster_r2,tile_r8,3_place,57.5,0.0,10.2,,,36555,53723.1,72.3
cluster_r2,tile_r8,4_cts,5.5,0.0,10.0,,,37166,53839.8,72.5
cluster_r2,tile_r8,5_grt,-55.8,-567.2,10.7,11% of die over capacity,,48098,54764.6,73.7
cluster_r2,tile_r8,6_route,,,,,631,48098,54764.6,73.7
cluster_r3,tile_r8,5_grt,16.1,0.0,10.2,70 edges over by 70 tracks,,38635,54134.3,72.9
cluster_r3,tile_r8,6_route,69.8,0.0,-10.2,,377,38635,54134.3,72.9
cluster_r3,tile_r8,6_eco,3.5,0.0,10.3,,366,39037,54158.7,72.9
cluster_r4,tile_r9,3_place,79.9,0.0,8.8,,,36369,53702.9,72.3
cluster_r4,tile_r9,4_cts,1.5,0.0,10.0,,,39241,53981.2,72.7
cluster_r4,tile_r9,5_grt,8.4,0.0,10.8,20 edges over by 20 tracks,,41047,54252.9,73.1
cluster_r4,tile_r9,6_route,72.0,0.0,-9.6,,8,41047,54252.9,73.1
cluster_r4,tile_r9,6_eco,24.4,0.0,10.7,,0,41048,54253.0,73.1
cluster_r4,tile_r9,final,24.1,0.0,10.7,,0,41048,54253.0,73.1
cluster_r4,tile_r9,signoff,,,-268.1 (shift),,0,41048,54253.0,73.1
cluster_r5,tile_r9,3_place,62.9,0.0,8.7,,,37171,53745.8,72.4
cluster_r5,tile_r9,4_cts,6.2,0.0,10.0,,,39472,54000.5,72.7
cluster_r5,tile_r9,5_grt,29.9,0.0,10.0,,,40231,54248.0,73.0
cluster_r5,tile_r9,6_eco,41.6,0.0,6.8,,0,40231,54248.0,73.0
cluster_r5,tile_r9,final,41.6,0.0,6.9,,0,40231,54248.0,73.0
cluster_r5,tile_r9,signoff,,,-35.1 (shift),,,40231,54248.0,73.0
cluster_r6,tile_r9,3_place,64.0,0.0,8.6,,,37104,53744.5,72.4
cluster_r6,tile_r9,4_cts,1.7,0.0,10.0,,,38083,53880.4,72.5
cluster_r6,tile_r9,5_grt,24.9,0.0,10.0,,,39891,54178.1,72.9
cluster_r6,tile_r9,6_eco_func,0.7,0.0,12.5,,0,41296,54274.5,73.1
cluster_r6,tile_r9,6_eco,392.7 (shift),0.0,12.5,,0,41491,54290.4,73.1
cluster_r6,tile_r9,final,0.4,0.0,12.5,,0,41491,54290.4,73.1
cluster_r6,tile_r9,signoff,pass (84 items),,pass,,0,41491,54290.4,73.1
cluster_r7,tile_r9,3_place,79.7,0.0,9.1,,,36406,53671.2,72.3
cluster_r7,tile_r9,4_cts,0.8,0.0,10.0,,,36843,53805.8,72.4
cluster_r7,tile_r9,5_grt,26.3,0.0,10.0,,,38239,54226.9,73.0
cluster_r7,tile_r9,6_eco_func,37.1,0.0,7.6,,0,38239,54226.9,73.0
cluster_r7,tile_r9,6_eco,713.9 (shift),0.0,9.3,,0,40190,54336.1,73.2
cluster_r7,tile_r9,final,-159.7,-4794.7,9.4,,0,40190,54336.1,73.2
cluster_r8,tile_r9,3_place,79.7,0.0,9.1,,,36406,53671.2,72.3
cluster_r8,tile_r9,4_cts,19.2,0.0,10.0,,,37041,53785.1,72.4
cluster_r8,tile_r9,5_grt,38.3,0.0,10.1,,,38813,54053.8,72.8
cluster_r8,tile_r9,6_eco_func,47.4,0.0,7.3,,0,38813,54053.8,72.8
cluster_r8,tile_r9,6_eco,665.0 (shift),0.0,9.9,,0,39277,54094.1,72.8
cluster_r8,tile_r9,final,6.8,0.0,9.9,,0,39277,54094.1,72.8
cluster_r9,tile_r9,6_eco_func,47.3,0.0,12.3,,0,39520,54117.3,72.9
cluster_r9,tile_r9,6_eco,665.0 (shift),0.0,12.3,,0,39745,54136.2,72.9
cluster_r9,tile_r9,final,17.3,0.0,12.3,,0,39745,54136.2,72.9
cluster_r10,tile_r9,3_place,79.2,0.0,8.0,,,37345,53740.3,72.4
cluster_r10,tile_r9,4_cts,7.8,0.0,10.0,,,38055,53895.1,72.6
cluster_r10,tile_r9,5_grt,9.0,0.0,10.3,,,39571,54309.4,73.1
cluster_r10,tile_r9,6_eco_func,26.4,0.0,13.8,,0,39758,54324.3,73.1
cluster_r10,tile_r9,6_eco,630.7 (shift),0.0,13.8,,0,39991,54343.0,73.2
cluster_r10,tile_r9,final,25.3,0.0,13.8,,0,39991,54343.0,73.2
cluster_r11,tile_r10,3_place,60.4,0.0,10.4,,,36687,53730.4,72.3
cluster_r11,tile_r10,4_cts,23.4,0.0,10.1,,,37481,53808.1,72.5
cluster_r11,tile_r10,5_grt,17.5,0.0,10.0,,,40311,54369.2,73.2
cluster_r11,tile_r10,6_eco_func,27.6,0.0,12.7,,0,40430,54381.6,73.2
cluster_r11,tile_r10,6_eco_shift,602.4 (shift),0.0,12.7,,0,40642,54399.9,73.2
cluster_r11,tile_r10,6_eco,15.6,0.0,12.7,,0,40662,54401.2,73.3
cluster_r11,tile_r10,final,15.2,0.0,12.7,,0,40662,54401.2,73.3
cluster_r14,tile_r13,4_cts,4.6,0.0,10.0,,,31284,52400.3,71.6
cluster_r14,tile_r13,5_grt,-7.7,-11.2,9.8,,,34444,52704.6,72.0
cluster_r14,tile_r13,final,21.2,0.0,9.0,,0,35131,52760.6,72.3
cluster_r15,tile_r13,4_cts,14.2,0.0,10.1,,,31150,52384.1,71.6
cluster_r15,tile_r13,5_grt,18.5,0.0,10.0,,,35067,52727.7,72.0
cluster_r16,tile_r13,4_cts,7.3,0.0,9.9,,,31233,52390.9,71.6
cluster_r16,tile_r13,5_grt,-15.4,-15.4,10.0,,,34862,52717.3,72.0
cluster_r17,tile_r14,3_place,72.3,0.0,11.7,,,30632,52268.4,71.4
cluster_r17,tile_r14,4_cts,8.4,0.0,10.1,,,31102,52383.0,71.6
cluster_r17,tile_r14,5_grt,-5.7,-9.0,10.1,,,35304,52748.9,72.1
cluster_r17,tile_r14,6_eco,19.7,0.0,19.9,,0,35682,52777.6,72.1
cluster_r17,tile_r14,final,26.5,0.0,12.5,,0,35682,52777.6,72.3
cluster_r17,tile_r14,signoff,26.5,,12.5,,0,35670,52777.6,72.6
cluster_r18,tile_r15,eco_metal,,,,,0,35682,52777.6,72.3
cluster_r18,tile_r15,signoff,26.5,,12.5,,0,35670,52777.6,72.6
