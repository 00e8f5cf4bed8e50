name,figure,value
fsync_part,bench_stream_ksps,400.026
fsync_part,cell_area_um2,725892
fsync_part,core_area_um2,2.09252e+06
fsync_part,die_area_um2,2.12088e+06
fsync_part,excepted_endpoints,15410
fsync_part,exceptions,6
fsync_part,hold_slack_ns,0.09795
fsync_part,max_delays_ns,40
fsync_part,period_ns,8.68
fsync_part,power_mw,13.6847
fsync_part,setup_slack_ns,1.32819
fsync_part,synth_cells,22553
fsync_part,timed_endpoints,46316
fsync_part,wire_length_um,2.2264e+06
fsync_top,bench_stream_ksps,400.026
fsync_top,cell_area_um2,236561
fsync_top,core_area_um2,1.43367e+06
fsync_top,die_area_um2,1.04046e+07
fsync_top,excepted_endpoints,5348
fsync_top,exceptions,17
fsync_top,hold_slack_ns,0.112424
fsync_top,max_delays_ns,86.04
fsync_top,period_ns,8.68
fsync_top,power_mw,59.08
fsync_top,setup_slack_ns,1.08197
fsync_top,synth_cells,7538
fsync_top,timed_endpoints,13073
fsync_top,wire_length_um,1.42472e+06
