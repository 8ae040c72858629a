# Honeyguide-DPD, layout steps: appended to func.sdc for the flow's own copy

# Scan enable
# scan_en is left free in layout, so the shift paths from QN to SI are timed at the core clock and
# get hold repair, and so are the enable's own paths of capture mode. The sign-off modes hold it by
# case analysis in func (0) and shift (1), and time it against the 10 ns tester clock in capture.
# Here it gets an input delay of 0 against each functional clock. Hold is then checked exactly as
# capture checks it, and setup asks only that the tree reach every sink within a functional period,
# which a tree of a few levels does without repair (capture allows it about 5.9 ns).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival 0 [get_ports scan_en]
set_input_delay {*}$cfg_arrival 0 -add_delay [get_ports scan_en]
# scan_en is timed against the clock of the flops that it reaches, so its arrival against the other
# domain's clock is no path.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_cfg]
set_false_path -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]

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
