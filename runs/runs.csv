run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,cells
tile_place_1,2026-12-23,uncommitted,sod_tile,place,-323.5,-131263.8,-20.7,,,4351.3,67.0,30940
tile_place_2,2026-12-23,uncommitted,sod_tile,place,-122.1,-2975.5,-18.2,,,4450.3,68.5,32516
array_place_1,2026-12-23,uncommitted,sod_array,place,-1968.0,-127524.4,-7.9,,,3402.8,47.5,25231
tile_place_3,2026-12-23,uncommitted,sod_tile,place,-73.3,-1735.9,-18.2,,,3364.8,67.6,
array_place_2,2026-12-23,uncommitted,sod_array,place,-1366.8,-76277.8,-7.9,,,3461.4,65.7,
