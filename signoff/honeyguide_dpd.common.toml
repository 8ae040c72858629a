# Sign-off settings that the block and its metal-only changes share: modes, memories, scan, ports, crossings

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Memories, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The kit's own model of this regfile has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The memory models' unknown-value handling does not survive the mutants' front end,
# and the models are not the design's logic.
[[mutants.keep]]
module = "fakeram_256x128"
reason = "simulation model of a macro, not design logic"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "simulation model of a macro, not design logic"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "simulation model of a macro, not design logic"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Port entries for what the specification's limits leave out
# Scan ports in functional mode get the register port's 40% of their clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3255]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3255]
load_ff = 5

# Functional ports in shift and capture get the scan ports' 4 ns of the 10 ns tester clock.
[[timing.port]]
name = "tx_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "obs_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Reset pins in capture are tester inputs like the scan ports.
[[timing.port]]
name = "rst_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

# Clock, reset and test-control ports are driven like the data ports.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# Register port bits above the widest register are never read
[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 19 bits, so reg_wdata[31:19] is not read"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "coef_store"
text = ["default: begin"]
reason = "the state register has three codes and nothing assigns the fourth"

[[coverage.exclude]]
module = "reg_interface"
text = ["end else if (settings_write) begin", "end else if (core_write) begin", "end else if (hold_load) begin", "end else if (rdata_load) begin"]
reason = "these registers are clocked through a gate that passes an edge only when the load condition or rst is high, so they never hold on a clock edge in functional mode"

[[coverage.exclude]]
module = "reg_interface"
text = ["default: begin"]
reason = "the settings and core registers load only on writes to the addresses that their case items list, and the access state uses all four codes"

[[coverage.exclude]]
module = "core_bridge"
text = ["end else if (take) begin", "end else if (response_load) begin"]
reason = "these registers are clocked through a gate that passes an edge only when the load condition or rst is high, so they never hold on a clock edge in functional mode"

[[coverage.exclude]]
module = "rls_update_engine"
text = ["end else if (mat_valid_entry) begin"]
reason = "core control refuses a matrix read outside the upper triangle or past TERMS, so every read that reaches the engine is valid"

[[coverage.exclude]]
module = "rls_update_engine"
text = ["return term_lane(term) ? 4'(term - 5'(LANE_TERMS)) : term[3:0];"]
reason = "with one lane term_lane is 0 for every term, so lane_address never takes the second lane's arm"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset asserts asynchronously and releases through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset.stage2"]
modes = ["func"]
reason = "the configuration reset asserts asynchronously and releases through its two-stage synchronizer"

# In capture, test_mode passes each reset pin straight to its domain's reset, and the tester drives the
# pin as a timed data input.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["capture"]
reason = "in capture the reset pins are tester inputs with input delays, and test_mode passes each straight to its own domain's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_bridge.ack_level", "u_core_bridge.cfg_rst_echo", "u_core_bridge.core_rst_flag", "u_core_control.core_ready", "u_core_control.sticky", "u_core_control.adapting", "u_core_control.active", "u_mbist_controller.started", "u_mbist_controller.done", "u_mbist_controller.failed", "u_reg_interface.cfg_rst_flag", "u_reg_interface.core_rst_echo", "u_reg_interface.req_level"]
gated_by = ["u_mbist_controller.restart"]
reason = "handshake levels, reset flags and status bits, each from one flop into a two-flop synchronizer; the core-side stages also clear with the rest of the core at the end of a memory self-test"

[[crossing]]
scheme = "qualified"
from = ["u_reg_interface.core_index", "u_reg_interface.core_target", "u_reg_interface.core_wdata0", "u_reg_interface.core_wdata1", "u_reg_interface.request_commit", "u_reg_interface.request_mask", "u_reg_interface.request_op", "u_reg_interface.request_start", "u_reg_interface.settings"]
to = ["u_core_bridge.cmd"]
reason = "the request is held while req_level is high, and the core copies it through a clock gate opened from the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.response"]
to = ["u_reg_interface.response_hold"]
reason = "the response is held while ack_level is high, and the configuration side copies it through a clock gate opened from the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.pass"]
to = ["u_reg_interface.pass_copy"]
reason = "the self-test's pass bits change only at an accepted start and during its test, before done rises, and the configuration side copies them through a clock gate opened from the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_controller.record"]
to = ["u_reg_interface.record_copy"]
reason = "the first-failure record is written once before failed rises and held until the next accepted start, and the configuration side copies it through a clock gate opened from the synchronized failed"

# The block's share of the 3% static drop; the SoC's grid down to the feed points has the other half.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
