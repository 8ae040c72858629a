# Placed setup slack of every endpoint within 100 ps of failing, at the slow corner, by the same
# placement parasitics as the flow's placement report. Run through the flow's environment with
# RUN_SCRIPT and ENDPOINT_FILE; one line an endpoint: endpoint, slack in ps, startpoint.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement
set out [open $::env(ENDPOINT_FILE) w]
foreach path [find_timing_paths -path_delay max -slack_max 100 -group_path_count 200000 -endpoint_path_count 1] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]\
    [get_full_name [get_property $path startpoint]]"
}
close $out
report_wns
report_tns
