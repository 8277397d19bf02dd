name,figure,value
girder,bench_cycles,273382
girder,bench_sic_window_cycles,1029
girder,bench_storm_end_ns,1.76715e+06
girder,bench_storm_start_ns,1.74977e+06
girder,cell_area_um2,2.68969e+06
girder,core_area_um2,7.70296e+06
girder,die_area_um2,1.26918e+07
