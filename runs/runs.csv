run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2
first_rtl_place,none,global_place,-369.015,-1465946.59,-0.585,5.41%,,132150,3576667
first_rtl_place,none,detail_place,-23.763,-72216.36,-0.621,,,148488,3747131
ci_place,none,global_place,,,,4.88%,,95967,3091483
ci_place,none,detail_place,-20.451,-49968.23,-0.673,,,107788,3202904
port_strips,none,detail_place,-20.346,-50022.71,-0.673,,,107788,3205272
cts_growth,a562990,global_place,,,,4.35%,,96377,3095636
cts_growth,a562990,detail_place,,,,,,108441,3212406
cts_growth,a562990,cts,-7.545,-18689.59,0.057,,,122347,3605007
port_fences,a562990,global_place,,,,3.65%,,96377,3095636
port_fences,a562990,detail_place,,,,,,109210,3230134
port_fences,a562990,cts,-7.314,-19162.56,0.080,,,123784,3639546
cts_growth,a562990,cts,,,,,,121691,3575709
cts_timing,a562990,global_place,,,,3.40%,,96377,3095636
cts_timing,a562990,detail_place,,,,,,109135,3229049
cts_timing,a562990,cts,-6.802,-17113.19,-0.014,,,120967,3555240
cts_pipelined,90c177d,cts,-5.624,-13915.86,0.117,,,123706,
cts_registered,75e5acf,cts,-4.050,-7775.69,0.071,,,127296,
repair_setup,75e5acf,cts,-2.344,-702.91,-0.268,,,,
own_checks_fault,75e5acf,cts,,,,,,,
int_round1,e0f0d66+round1,cts,-3.590,-2864.01,0.044,,,137138,
int_round2,22d9db7,cts,-2.625,-49.68,0.041,,,140510,
int_round3,c8a26bd,cts,-1.660,-393.89,0.008,,,141379,
route_first,75e5acf,global_route,,,,703 gcells,,,
logic_checks,684e3a7,synth,,,,,,94781,
route_gap,684e3a7,global_route,,,,632 gcells,,,
int_round4,684e3a7,cts,-3.914,-210.63,-0.002,,,142276,
int_round5,521430e,cts,-3.244,-82.00,0.038,,,140961,
rt1,521430e,global_route,,,,5123 gcells,,168776,
int_round6,ba7d48c,cts,-0.583,-1.94,-0.004,,,130580,
int_round7,ba7d48c,cts,-0.273,-0.27,0.023,,,130490,
int_round7,ba7d48c,global_route (placed),,,,0 gcells,,,
int_round8,66325a2,cts,-1.212,-7.19,0.048,,,,
int_round8,66325a2,cts (second repair),-0.237,-0.24,0.007,,,131829,
int_round9,88ec4ac,cts,-0.300,-0.30,-0.032,,,132103,
rt2,ba7d48c,global_route,,,,0 gcells (GRT-0232 after diodes),,165355,
rt3,66325a2,detail_route,,,,0 gcells,0 before antenna repair; 2317 after,,
rt4,88ec4ac,final,-2.060,-19.77,-0.163,1 gcell,0,141175,2647522
rt5,88ec4ac,cts,0.007,0.00,0.050,,,,
rt5,88ec4ac,global_route,-0.02,-0.03,-0.19,0 gcells,,,
rt6,88ec4ac,global_route,-0.11,-0.35,0.02,0 gcells,,,
rt6,88ec4ac,detail_route,-0.546,-3.38,-0.046,0 gcells,0,,
rt6,88ec4ac,eco_final,-0.075,-0.08,0.034,0 gcells,0,143624,2710011
rt7,88ec4ac,cts,0.00,0.00,0.05,,,,
rt7,88ec4ac,global_route,-0.03,-0.15,-0.19,0 gcells,,,
rt7,88ec4ac,detail_route,0.049,0.00,-0.021,0 gcells,0,,
rt7,88ec4ac,eco_final,-0.116,-0.15,0.037,0 gcells,0,144040,2719317
rt7,88ec4ac,eco_fix_on_base_route,0.048,0.00,0.046,0 gcells,0,,2712600
eco_rounds,88ec4ac,eco_round1,0.107,0.00,0.047,0 gcells,0,,
eco_rounds,88ec4ac,eco_round2,0.107,0.00,0.050,0 gcells,0,,
rt8,ea47b6e,place_wirelength,-1.167,-109.64,-0.704,,,,
rt8,ea47b6e,place_timing_driven,-1.723,-15.61,-0.705,,,,
rt8,ea47b6e,cts_timing_driven,-2.005,-23.71,0.050,,,,
rt8,ea47b6e,cts,0.010,0.00,0.050,,,,
rt8,ea47b6e,global_route,-0.10,-0.23,-0.11,0 gcells,,,
rt8,ea47b6e,detail_route,-0.828,-9.11,-0.017,,0,,
rt8,ea47b6e,eco_round1,-0.607,-4.24,0.040,,0,,
rt9,5fd315f,place,-3.306,-296.78,-0.707,,,,
rt9,5fd315f,cts,0.009,0.00,0.050,,,,
rt9,5fd315f,global_route,-0.10,-0.29,0.01,0 gcells,,,
rt9,5fd315f,detail_route_signoff,-0.278,-0.95,-0.020,0 gcells,0,141663,2598665
rt10,5fd315f,cts,0.01,0.00,0.05,,,,
rt10,5fd315f,global_route,-0.30,-5.67,0.01,0 gcells,,,
rt10,5fd315f,detail_route_extracted,-0.860,-3.41,-0.056,0 gcells,0,,
rt10,5fd315f,eco_round1,0.081,0.00,0.045,,0,,
rt10,5fd315f,eco_round2,0.081,0.00,0.050,,0,,
rt10,5fd315f,detail_route_signoff,0.081,0.00,0.050,0 gcells,0,141689,2689687
release_1_0,2365545,detail_route_extracted,-0.860,-3.41,-0.056,0 gcells,0,,
release_1_0,2365545,eco_round1,0.059,0.00,0.046,,0,,
release_1_0,2365545,eco_round2,0.081,0.00,0.050,,0,,
release_1_0,2365545,detail_route_signoff,0.081,0.00,0.050,0 gcells,0,141691,2689730
release_1_1,404296f,bond_pads_signoff,0.081,0.00,0.050,0 gcells,0,141691,2689730
s12a,96d8775,clean_signoff,0.081,0.00,0.050,0 gcells,0,141691,2689730
land_index,4ed0379,place,-1.790,-130.54,-0.709,,,,
land_index,4ed0379,cts,0.006,0.00,0.050,,,,
scan_tree,c12d0ae,cts,-0.013,-0.01,0.050,,,,2488346
trunk_400_pads,49a25c9,cts,0.009,0.00,0.050,,,,2480356
scan_tree_first,6d92c6d,cts,-0.013,-0.01,0.050,,,,2490547
trunk_400_pads,49a25c9,global_route,-0.53,-11.59,0.06,0 gcells,,,
scan_tree,c12d0ae,global_route,-0.36,-9.22,0.03,0 gcells,,,
clock_trunk,91a7ce6,cts,-0.013,-0.01,0.050,,,,2488466
clock_trunk,91a7ce6,global_route,-0.43,-10.62,0.02,0 gcells,,,
r13,93b9204,place,-1.194,-55.95,-0.712,,,,
r13,93b9204,cts,0.010,0.00,0.050,,,,
r13,93b9204,global_route,-0.45,-14.46,0.05,0 gcells,,,
r13,93b9204,detail_route,-0.257,-1.32,-0.093,,0,,
s13r,96d8775,signoff,0.081,0.00,0.050,0 gcells,0,,
r13,93b9204,eco_round1,0.054,0.00,0.049,,,,
r14,df0b0fb,eco_round2,-1.193,-2.08,0.050,0,0,,2876749
r16,a8b545a,cts,0.01,0.00,0.05,,,,
r16,a8b545a,global_route,-0.44,-38.11,0.05,0 gcells,,,
r16,a8b545a,detail_route,-0.657,-3.10,-0.050,,0,,
r16,a8b545a,eco_round1,-0.098,-0.19,0.050,,0,,
r16,a8b545a,eco_round2,-0.084,-0.16,0.050,,0,,
r16_eco3,a8b545a,eco_round3_outside_flow,-0.070,-0.13,0.050,,0,,
r17,287413f,eco_round3,0.130,0.00,0.051,,0,,
r18,d5d3927,global_route,-0.250,-21.40,,,,,
r18,d5d3927,detail_route,-0.405,,-0.058,,0,,
r18,d5d3927,eco_round1,-0.170,,0.049,,0,,
r18,d5d3927,eco_round2,-0.007,,0.050,,0,,
r18,d5d3927,eco_round3,0.122,0.00,0.051,,0,,
ee_main,cd28462,cts,-7.350,-122.39,0.050,,,,
ee_main,cd28462,global_route,-6.230,-124.60,-0.080,4873,,,
ee_r18b,d5d3927,cts,0.000,0.00,0.050,,,,
ee_r18b,d5d3927,global_route,-0.250,-21.42,0.050,1,,,
flowcheck_e275,e275fca,cts,-1.059,-3.55,0.050,,,,
flowcheck_e275,e275fca,global_route,-0.350,-20.37,0.000,0,,,
r19,75ea6f0,cts,-1.060,-3.55,0.050,,,,
r19,75ea6f0,global_route,-0.350,-20.37,0.000,0,,,
r19,75ea6f0,detail_route,-1.066,,-0.088,,0,,
r19,75ea6f0,eco_round1,0.035,0.00,0.011,,0,,
r19,75ea6f0,eco_round2,0.035,0.00,0.011,,0,,
flowcheck_guard,363f422,cts,0.000,0.00,0.050,,,,
flowcheck_guard,363f422,global_route,-0.290,-16.00,0.050,0,,,
r20,ab7e25e,cts,0.000,0.00,0.050,,,,
r20,ab7e25e,global_route,-0.290,-16.00,0.050,0,,,
r20,ab7e25e,detail_route,-0.487,-7.53,-0.015,,0,,
