# Honeyguide-DPD, scan capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# Capture clock on clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Capture clock on clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Mode
# Test mode is on while the tester shifts and captures. scan_en is left free, because it switches
# between the last shift edge and the capture edge and back.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Clock arrivals for port budgets
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# Scan enable, south
# The tester changes scan_en at most 4 ns after a tester clock edge, like the scan inputs, and no
# earlier than the edge reaches the core flops. It is timed against clk_core at the flops of both
# domains.
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Scan chains, south
# Chains 0 to 10 shift on clk_core and chain 11 on clk_cfg.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_arrival -max 4000 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 4000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$cfg_arrival -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$cfg_arrival -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[11]}]

# Functional ports
# The tester applies the functional inputs and strobes the functional outputs on its own clock, so they
# get the scan ports' 4 ns of the tester period.
set core_inputs [get_ports {tx_in_valid tx_in_c* obs_*}]
set core_outputs [get_ports tx_corr_*]
set cfg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set cfg_outputs [get_ports {reg_ack reg_err reg_rdata* reg_irq}]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$cfg_arrival -max 4000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 4000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# Resets
# With test_mode high each reset pin also drives its domain's reset directly, so the tester applies it
# as a data input and its paths are timed with setup and hold, at the scan inputs' 4 ns.
set_input_delay {*}$core_arrival -max 4000 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_arrival -max 4000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_arrival -min 0 [get_ports rst_cfg_n]

# Crossings between clk_core and clk_cfg
# The tester pulses one clock in a capture cycle and holds the other low from the last shift edge to
# the next, so a crossing is always captured from a stopped domain. One core period bounds it, as in
# functional mode.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The cfg flops hold their shifted values while clk_core captures, so their paths to clk_core have no
# hold check.
set_false_path -hold -from [all_registers -clock clk_cfg] -to [get_clocks clk_core]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The core flops hold their shifted values while clk_cfg captures, so their paths to clk_cfg have no
# hold check.
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_cfg]
# scan_en reaches the cfg flops as a crossing from clk_core. The tester holds it for a whole tester
# period around a cfg capture edge, so its bound there is one tester period, and its hold is checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]
