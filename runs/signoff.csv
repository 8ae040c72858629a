name,figure,value
honeyguide_dpd,bench_latency_max_cycles,64
honeyguide_dpd,bench_latency_min_cycles,64
honeyguide_dpd,bench_sample_interval_cycles,20
honeyguide_dpd,bench_update_max_cycles,315
honeyguide_dpd,cell_area_um2,11732
honeyguide_dpd,core_area_um2,31033.7
honeyguide_dpd,die_area_um2,32595.7
honeyguide_dpd,excepted_endpoints,29506
honeyguide_dpd,exceptions,26
honeyguide_dpd,hold_slack_ns,0.01137
honeyguide_dpd,max_delays_ns,14.8138
honeyguide_dpd,period_ns,0.8138
honeyguide_dpd,power_mw,65.2701
honeyguide_dpd,setup_slack_ns,0.035424
honeyguide_dpd,synth_cells,69412
honeyguide_dpd,timed_endpoints,94919
honeyguide_dpd,wire_length_um,433383
honeyguide_dpd_eco1,bench_latency_max_cycles,64
honeyguide_dpd_eco1,bench_latency_min_cycles,64
honeyguide_dpd_eco1,bench_sample_interval_cycles,20
honeyguide_dpd_eco1,bench_update_max_cycles,315
honeyguide_dpd_eco1,cell_area_um2,11732
honeyguide_dpd_eco1,core_area_um2,31033.7
honeyguide_dpd_eco1,die_area_um2,32595.7
honeyguide_dpd_eco1,excepted_endpoints,29506
honeyguide_dpd_eco1,exceptions,26
honeyguide_dpd_eco1,hold_slack_ns,0.01137
honeyguide_dpd_eco1,max_delays_ns,14.8138
honeyguide_dpd_eco1,period_ns,0.8138
honeyguide_dpd_eco1,power_mw,65.2702
honeyguide_dpd_eco1,setup_slack_ns,0.034258
honeyguide_dpd_eco1,synth_cells,69284
honeyguide_dpd_eco1,timed_endpoints,94919
honeyguide_dpd_eco1,wire_length_um,434007
