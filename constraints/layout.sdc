# Honeyguide-DPD, layout steps: appended to func.sdc for the flow's own copy

# Scan enable
# scan_en is left free in layout, so the shift paths from QN to SI are timed at the core clock and
# get hold repair, and so are the enable's own paths of capture mode. The sign-off modes hold it by
# case analysis in func (0) and shift (1), and time it against the 10 ns tester clock in capture.
# Here it gets an input delay of 0 against each functional clock once the clock tree is built. Hold
# is then checked exactly as capture checks it, and setup asks only that the tree reach every sink
# within a functional period, which it does without repair (capture allows it about 5.9 ns). Until
# then it has no input delay, because the timing-driven placement would otherwise work on the
# unbuffered net to 13,317 pins, which the scan enable tree replaces after placement anyway.
unset_case_analysis [get_ports scan_en]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}$core_arrival 0 [get_ports scan_en]
  set_input_delay {*}$cfg_arrival 0 -add_delay [get_ports scan_en]
}
# Its arrival against the other domain's clock falls under the crossing bound of func.sdc, which the
# tree meets with room to spare, and its hold is checked there too, since func.sdc waives hold only
# from flops.

# Test mode
# test_mode is left free too, so the paths of each reset pin through its synchronizer's test bypass
# are timed as in capture. The reset pins then take the tester's timing in place of their functional
# bound: an input delay of 0, as for scan_en, with hold and removal checked.
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -from [get_ports {rst_core_n rst_cfg_n}]
set_input_delay {*}$core_arrival 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_arrival 0 [get_ports rst_cfg_n]

# Fanout
# No register may drive more than 24 sinks. The layout's repair buffers or clones what synthesis left
# above that; the sign-off SDC carries no such limit, so it is held by the project's own fanout check.
set_max_fanout 24 [current_design]
