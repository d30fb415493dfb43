kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 3.0 }   # trace bank, FIFO macro

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["nclk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["rclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["mclk", "cclk", "nclk", "rclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["cpu_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT, BOTH DIRECTIONS
[[goal]]
figure = "bench_record_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_replay_events_per_cycle"
min = 1.0

# OUTLINE, FROZEN WITH THE RTL
# 52% starting utilization of the frozen netlist, 1.6 to 1, east to west
[[goal]]
figure = "die_area_um2"
max = 23120
