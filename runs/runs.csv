run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,cells
tile_place_1,2026-12-23,29bd8c2,sod_tile,place,-323.5,-131263.8,-20.7,,,4351.3,67.0,30940
tile_place_2,2026-12-23,29bd8c2,sod_tile,place,-122.1,-2975.5,-18.2,,,4450.3,68.5,32516
array_place_1,2026-12-23,29bd8c2,sod_array,place,-1968.0,-127524.4,-7.9,,,3402.8,47.5,25231
tile_place_3,2026-12-23,29bd8c2,sod_tile,place,-73.3,-1735.9,-18.2,,,3364.8,67.6,
array_place_2,2026-12-23,29bd8c2,sod_array,place,-1366.8,-76277.8,-7.9,,,3461.4,65.7,
tile_place_4,2026-12-23,8465010,sod_tile,place,0.0,0.0,-18.1,,,3372.5,67.7,23758
tile_place_5,2026-12-23,8465010,sod_tile,place,0.0,0.0,-18.2,,,,,
tile_place_6,2026-12-23,8465010,sod_tile,place,0.0,0.0,-18.1,,,3370.8,67.7,23754
tile_place_7,2026-12-23,8465010,sod_tile,place,0.0,0.0,-18.1,,,3369.9,67.7,23758
array_place_3,2026-12-23,8465010,sod_array,place,-1276.0,-86815.8,-10.2,,,4225.9,70.9,32729
array_place_4,2026-12-23,8465010,sod_array,place,-2210.4,-68754.6,-8.2,,,4166.6,69.9,31862
array_place_5,2026-12-23,8465010,sod_array,place,-3703.6,-1051103.9,-7.9,,,3536.7,63.5,26157
array_place_6,2026-12-23,8465010,sod_array,place,-25.9,-37.0,-8.0,,,2650.1,46.4,21302
array_place_7,2026-12-23,8465010,sod_array,place,-886.2,-57630.8,-7.9,,,3255.4,63.9,27019
array_place_8,2026-12-23,8465010,sod_array,place,-28.4,-66.1,-7.9,,,2654.5,47.7,21319
array_place_9,2026-12-23,8465010,sod_array,place,-34.4,-34.4,-7.9,,,,,
array_place_10,2026-12-23,8465010,sod_array,place,0.0,0.0,-8.1,,,2652.1,47.6,21243
array_place_11,2026-12-23,8465010,sod_array,place,0.0,0.0,-8.9,,,2648.4,47.4,21243
array_place_12,2026-12-23,8465010,sod_array,place,0.0,0.0,-9.1,,,2645.5,47.4,21241
array_place_13,2026-12-23,4de80f4,sod_array,place,0.0,0.0,-9.1,16917,,2623.9,52.5,21159
array_place_14,2026-12-23,4de80f4,sod_array,place,0.0,0.0,-8.9,616,,2635.1,47.2,21151
array_place_15,2026-12-23,4de80f4,sod_array,place,0.0,0.0,-9.0,9505,,2634.4,49.8,21200
array_place_16,2026-12-23,4de80f4,sod_array,place,0.0,0.0,-9.1,15185,,2640.1,51.3,21131
array_place_17,2026-12-23,4de80f4,sod_array,place,0.0,0.0,-9.2,610,,2622.7,48.2,21084
array_place_18,2026-12-23,4de80f4,sod_array,place,0.0,0.0,-8.9,361,,2628.9,48.8,21105
tile_cts_1,2026-12-23,0a29c0f,sod_tile,cts,0.0,0.0,5.4,,,3678.0,73.9,26070
tile_route_1,2026-12-23,0a29c0f,sod_tile,route,0.0,0.0,4.2,0,0,3703.5,74.4,26530
array_cts_1,2026-12-23,0a29c0f,sod_array,cts,0.0,0.0,6.1,,,2799.5,52.0,22724
array_route_1,2026-12-23,0a29c0f,sod_array,route,0.0,0.0,6.8,0,0,2950.5,54.8,25072
tile_route_2,2026-12-23,9b05407,sod_tile,final,0.0,0.0,4.6,0,0,3657.6,74.4,24954
array_route_2,2026-12-23,9b05407,sod_array,final,0.0,0.0,6.0,0,0,,,
tile_place_8,2026-12-23,6361fc6,sod_tile,place,0.0,0.0,-18.2,,,3377.8,61.6,23881
tile_route_3,2026-12-23,6361fc6,sod_tile,final,0.0,0.0,4.0,0,0,3720.1,67.8,25015
array_place_19,2026-12-23,6361fc6,sod_array,place,0.0,0.0,-8.8,,,2670.3,49.2,21725
array_route_3,2026-12-23,6361fc6,sod_array,final,0.0,0.0,0.6,0,0,2961.3,54.6,21708
tile_place_9,2026-12-23,0c91d43,sod_tile,place,0.0,0.0,-18.2,,,3384.8,61.7,22227
tile_route_4,2026-12-23,0c91d43,sod_tile,final,0.0,0.0,5.2,0,0,3723.6,67.9,25166
array_place_20,2026-12-23,0c91d43,sod_array,place,0.0,0.0,-10.2,,,2644.2,62.0,18531
array_route_4,2026-12-23,0c91d43,sod_array,final,0.0,0.0,5.5,0,0,2910.3,68.2,21643
tile_hold_1,2026-12-23,25615d5,sod_tile,final,0.0,0.0,5.9,0,0,3656.6,66.7,24007
array_hold_1,2026-12-23,25615d5,sod_array,final,0.0,0.0,4.7,0,0,2933.9,54.1,21525
tile_hold_2,2026-12-23,25615d5,sod_tile,final,0.0,0.0,6.3,0,0,3652.2,66.6,23990
array_hold_2,2026-12-23,25615d5,sod_array,final,0.0,0.0,5.8,0,0,2955.3,54.5,21381
tile_route_5,2026-12-23,27b5b1c,sod_tile,final,0.0,0.0,4.7,0,0,3663.1,66.8,
array_route_5,2026-12-23,27b5b1c,sod_array,final,0.0,0.0,6.6,0,0,2890.8,67.7,
tile_route_6,2026-12-24,cafd076,sod_tile,final,0.0,0.0,5.8,0,0,3660.1,66.7,
array_route_6,2026-12-24,cafd076,sod_array,final,0.0,0.0,5.9,0,0,2805.8,65.8,
eco_llr_rounding_1,2026-12-24,b390069,sod_tile,eco,0.0,0.0,5.6,0,0,3614.1,66.8,
grade_1200_1,2026-12-25,b20e691,sod_tile_1200,final,0.0,0.0,4.8,0,0,3680.1,67.1,
grade_1200_1,2026-12-25,b20e691,sod_array_1200,final,0.0,0.0,5.9,0,0,,,
grade_1200_2,2026-12-25,c7d4aff,sod_tile_1200,final,0.0,0.0,6.0,0,0,,,
grade_1200_2,2026-12-25,c7d4aff,sod_array_1200,route,,,,0,32,,,
grade_1200_3,2026-12-25,c7d4aff,sod_array_1200,route,,,,0,95,,,
grade_1200_4,2026-12-25,7efc24d,sod_array_1200,final,0.0,0.0,6.4,0,0,,,
grade_1200_5,2026-12-25,9b907e1,sod_tile_1200,final,0.0,0.0,6.2,0,0,3649.2,67.5,24522
grade_1200_6,2026-12-25,9b907e1,sod_array_1200,final,0.0,0.0,6.0,0,0,2797.2,67.5,20936
north_flat_1,2026-12-25,4eb3264,sod_array,final,0.0,0.0,6.1,0,0,2768.6,66.8,20321
north_flat_2,2026-12-25,16ac0af,sod_array_1200,final,0.0,0.0,5.5,0,0,2764.4,,
north_flat_3,2026-12-25,13902f8,sod_array_1200,place,-170.1,-1009.2,-10.5,,,,,
north_flat_4,2026-12-25,def433e,sod_array_1200,place,0.0,0.0,-10.5,,,,,
north_flat_5,2026-12-25,def433e,sod_array_1200,final,0.0,0.0,6.5,0,0,2827.4,68.2,21310
