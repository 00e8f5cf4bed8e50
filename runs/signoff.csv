name,figure,value
fsync_part,bench_stream_ksps,400.026
fsync_part,cell_area_um2,740662
fsync_part,core_area_um2,2.09252e+06
fsync_part,die_area_um2,2.12088e+06
fsync_part,excepted_endpoints,15556
fsync_part,exceptions,6
fsync_part,hold_slack_ns,0.033829
fsync_part,max_delays_ns,40
fsync_part,period_ns,8.68
fsync_part,power_mw,10.2218
fsync_part,setup_slack_ns,0.860032
fsync_part,synth_cells,22227
fsync_part,timed_endpoints,46466
fsync_part,wire_length_um,2.34971e+06
fsync_top,bench_stream_ksps,400.026
fsync_top,cell_area_um2,234010
fsync_top,core_area_um2,1.01687e+07
fsync_top,die_area_um2,1.04046e+07
fsync_top,excepted_endpoints,5248
fsync_top,exceptions,17
fsync_top,hold_slack_ns,0.096746
fsync_top,max_delays_ns,86.04
fsync_top,period_ns,8.68
fsync_top,power_mw,44.7181
fsync_top,setup_slack_ns,1.31086
fsync_top,synth_cells,7576
fsync_top,timed_endpoints,13077
fsync_top,wire_length_um,1.16482e+06
fsync_top_eco,bench_stream_ksps,400.026
fsync_top_eco,cell_area_um2,234230
fsync_top_eco,core_area_um2,1.01687e+07
fsync_top_eco,die_area_um2,1.04046e+07
fsync_top_eco,excepted_endpoints,5256
fsync_top_eco,exceptions,17
fsync_top_eco,hold_slack_ns,0.097208
fsync_top_eco,max_delays_ns,86.04
fsync_top_eco,period_ns,8.68
fsync_top_eco,power_mw,44.7675
fsync_top_eco,setup_slack_ns,1.31086
fsync_top_eco,synth_cells,7591
fsync_top_eco,timed_endpoints,13095
fsync_top_eco,wire_length_um,1.16569e+06
