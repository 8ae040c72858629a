name,figure,value
honeyguide_dpd,bench_latency_max_cycles,64
honeyguide_dpd,bench_latency_min_cycles,64
honeyguide_dpd,bench_sample_interval_cycles,20
honeyguide_dpd,bench_update_max_cycles,216
honeyguide_dpd,cell_area_um2,16580.7
honeyguide_dpd,core_area_um2,39739.7
honeyguide_dpd,die_area_um2,41505.2
honeyguide_dpd,excepted_endpoints,35786
honeyguide_dpd,exceptions,20
honeyguide_dpd,hold_slack_ns,0.007564
honeyguide_dpd,max_delays_ns,14.8138
honeyguide_dpd,period_ns,0.8138
honeyguide_dpd,power_mw,66.7603
honeyguide_dpd,setup_slack_ns,0.00792
honeyguide_dpd,synth_cells,102697
honeyguide_dpd,timed_endpoints,70261
honeyguide_dpd,wire_length_um,620159
