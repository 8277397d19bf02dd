name,figure,value
girder,bench_cycles,273382
girder,bench_sic_window_cycles,1029
girder,bench_storm_end_ns,1.76715e+06
girder,bench_storm_start_ns,1.74977e+06
girder,cell_area_um2,2.68973e+06
girder,core_area_um2,7.70296e+06
girder,die_area_um2,1.26918e+07
girder,excepted_endpoints,7116
girder,exceptions,22
girder,hold_slack_ns,0.050398
girder,max_delays_ns,211.666
girder,period_ns,8.333
girder,power_mw,144.787
girder,setup_slack_ns,0.080856
girder,synth_cells,205666
girder,timed_endpoints,128098
girder,wire_length_um,9.54586e+06
