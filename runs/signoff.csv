name,figure,value
honeyguide_dpd,bench_latency_max_cycles,64
honeyguide_dpd,bench_latency_min_cycles,64
honeyguide_dpd,bench_mbist_cycles,15532
honeyguide_dpd,bench_mbist_done_ns,15858
honeyguide_dpd,bench_mbist_start_ns,3263
honeyguide_dpd,bench_sample_interval_cycles,20
honeyguide_dpd,bench_update_max_cycles,315
honeyguide_dpd,cell_area_um2,11887
honeyguide_dpd,core_area_um2,31483.5
honeyguide_dpd,die_area_um2,32595.7
honeyguide_dpd,excepted_endpoints,31048
honeyguide_dpd,exceptions,26
honeyguide_dpd,hold_slack_ns,0.010891
honeyguide_dpd,max_delays_ns,14.8138
honeyguide_dpd,period_ns,0.8138
honeyguide_dpd,power_mw,65.8614
honeyguide_dpd,setup_slack_ns,0.039907
honeyguide_dpd,synth_cells,72420
honeyguide_dpd,timed_endpoints,99890
honeyguide_dpd,wire_length_um,535308
