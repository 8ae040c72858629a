# Honeyguide-DPD, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 813.8 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Configuration clock
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Mode
# Shift is off, so every scan flop loads D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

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

# Transmit interface, west
set tx_inputs [get_ports {tx_in_valid tx_in_c*}]
set tx_outputs [get_ports tx_corr_*]
set_input_delay {*}$core_arrival -max 529 $tx_inputs
set_input_delay {*}$core_arrival -min 0 $tx_inputs
set_output_delay {*}$core_arrival -max 529 $tx_outputs
set_output_delay {*}$core_arrival -min 0 $tx_outputs

# Observation input, east
set obs_inputs [get_ports obs_*]
set_input_delay {*}$core_arrival -max 366 $obs_inputs
set_input_delay {*}$core_arrival -min 0 $obs_inputs

# Register port, south
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata* reg_irq}]
set_input_delay {*}$cfg_arrival -max 1600 $reg_inputs
set_input_delay {*}$cfg_arrival -min 0 $reg_inputs
set_output_delay {*}$cfg_arrival -max 1600 $reg_outputs
set_output_delay {*}$cfg_arrival -min 0 $reg_outputs

# Scan ports, south
# Chains 0 to 10 shift on clk_core and chain 11 on clk_cfg. Nothing samples them in this mode, but
# every port keeps a budget: they get the register port's 40 % share of their chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_arrival -max 325.5 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 325.5 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$cfg_arrival -max 1600 [get_ports {scan_in[11]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$cfg_arrival -max 1600 [get_ports {scan_out[11]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[11]}]

# Scan control, south
# scan_en and test_mode are held by case analysis above, so they need no budget.

# Asynchronous resets
# rst_core_n reaches only the clear pins of its two-flop synchronizer, so a bound on the wire is enough.
set_max_delay 813.8 -from [get_ports rst_core_n]
# The synchronizer releases rst_core_n in step with clk_core, so the port has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n reaches only the clear pins of its two-flop synchronizer, so a bound on the wire is enough.
set_max_delay 4000 -from [get_ports rst_cfg_n]
# The synchronizer releases rst_cfg_n in step with clk_cfg, so the port has no hold check.
set_false_path -hold -from [get_ports rst_cfg_n]

# Crossings between clk_core and clk_cfg
# Commits and core commands cross by a four-phase level handshake. The core copies the payload at the
# edge after its synchronized request level rises and starts the command three edges later; the cfg
# side holds the payload until the core answers. One core period bounds its skew against the request.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The settings are held until the core answers, so a path from a cfg flop to the core has no hold check.
set_false_path -hold -from [all_registers -clock clk_cfg] -to [get_clocks clk_core]
# The response comes back by the same handshake: the cfg side copies it at the edge after its
# synchronized acknowledge level rises and uses it three edges later. The self-test's pass bits and
# record are copied at the edge after the synchronized done or failed rises, and the core holds them
# until the next accepted start. One core period bounds their skew against their level.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The words are held until the cfg side answers, so a path from a core flop to the cfg side has no
# hold check.
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_cfg]
