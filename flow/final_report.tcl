# Timing of the extracted layout, both corners

# The stock report reads the parasitics once for both corners, which leaves hold at the fast corner a
# few ps off. Each corner reads them again here, as the sign-off timing does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "final_report: extracted, both corners"
report_tns
report_wns
report_worst_slack -max
report_tns -min
report_worst_slack -min
report_clock_skew
