name,figure,value
girder,bench_cycles,273382
girder,bench_sic_window_cycles,1029
girder,bench_storm_end_ns,1.76715e+06
girder,bench_storm_start_ns,1.74977e+06
girder,cell_area_um2,2.90263e+06
girder,core_area_um2,7.70296e+06
girder,die_area_um2,1.26918e+07
girder,excepted_endpoints,7250
girder,exceptions,22
girder,hold_slack_ns,0.051279
girder,max_delays_ns,211.666
girder,period_ns,8.333
girder,power_mw,153.875
girder,setup_slack_ns,0.129909
girder,synth_cells,222765
girder,timed_endpoints,138099
girder,wire_length_um,1.04851e+07
