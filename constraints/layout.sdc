# Honeyguide-DPD, layout steps: appended to func.sdc for the flow's own copy

# Scan enable
# scan_en is left free in layout, so the shift paths from QN to SI are timed at the core clock and
# get hold repair. The sign-off modes hold it by case analysis (0 in func, 1 in shift).
unset_case_analysis [get_ports scan_en]

# Fanout
# No register may drive more than 24 sinks. The layout's repair buffers or clones what synthesis left
# above that; the sign-off SDC carries no such limit, so it is held by the project's own fanout check.
set_max_fanout 24 [current_design]
