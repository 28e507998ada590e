name,figure,value
banian_msd,bench_detect_cycles_per_tone,8
banian_msd,bench_max_latency_cycles,35
banian_msd,bench_qr_cycles_per_tone,16
banian_msd,bench_steady_end_ns,32080
banian_msd,bench_steady_start_ns,24120
banian_msd,cell_area_um2,21970.3
banian_msd,core_area_um2,108323
banian_msd,die_area_um2,111210
banian_msd,excepted_endpoints,792
banian_msd,exceptions,11
banian_msd,hold_slack_ns,0.004698
banian_msd,max_delays_ns,1
banian_msd,multicycles,3
banian_msd,period_ns,1
banian_msd,power_mw,112.444
banian_msd,setup_slack_ns,0.006016
banian_msd,synth_cells,148501
banian_msd,timed_endpoints,91304
banian_msd,wire_length_um,885793
