# Line coverage unit, ASAP7: the specification's limits

kind = "block"
kit = "asap7"
# Planned size, corrected at trial synthesis: FINE_WIDTH 8, the smallest
# allowed width, gave 84,505 cells and the frozen RTL 96,588
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the specification's macro powers
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_128x64 = 1.0
fakeram7_64x256 = 1.0
fakeram7_256x32 = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Line input, from the abutting geometry stage
[[timing.port]]
name = ["line_valid", "line_data"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["line_ready"]
modes = ["func"]
output_ns = [0.0, 0.380]

# Coverage read, to the fragment stage
[[timing.port]]
name = ["cov_req_valid", "cov_req_bin", "cov_ready"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["cov_req_ready", "cov_valid", "cov_data"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10.0

# Register port and sideband
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "irq", "idle"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan shift at 100 MHz, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and read latency from the testbench's workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 4.0

# Outline frozen at RTL freeze for both revisions: die 304.722 x 203.148 um,
# 1.5:1 with the long side north, from 48% utilization of the base revision
[[goal]]
figure = "die_area_um2"
min = 61900.0
max = 61910.0
