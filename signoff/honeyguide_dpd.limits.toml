# Honeyguide-DPD sign-off limits, from the specification
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the specification's estimate of about 50,000
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# Scan shift and scan capture, both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Core clock, 1228.8 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

# Configuration clock, 250 MHz
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Transmit interface, west
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Observation input, east
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.366]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register port, south
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan chains, south
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]
load_ff = 5

# Scan enable, south, timed where it switches between shift and capture
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

# Throughput, latency and update time, from the workload run
[[goal]]
figure = "bench_sample_interval_cycles"
max = 20

[[goal]]
figure = "bench_latency_min_cycles"
min = 64

[[goal]]
figure = "bench_latency_max_cycles"
max = 64

[[goal]]
figure = "bench_update_max_cycles"
max = 1000

# Memory self-test of all seven macros, from the start to the done flag
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# Outline of release 2.0: 54% starting utilization at 1.4 to 1 gives a die of 212.544 x 153.360 um
[[goal]]
figure = "die_area_um2"
max = 32600
