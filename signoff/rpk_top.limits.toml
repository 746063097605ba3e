# rpk_top: the top level, holding every macro and the eight rpk_chan partitions
kind = "block"
kit = "asap7"
cells = 38000

[limits]
# the top's share of the 3% per rail, beside the partition's 0.6%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

# link clocks: both PLL outputs run in both functional modes
[[timing.clock]]
name = ["lclk_f"]
modes = ["func_f", "func_r"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lclk_r"]
modes = ["func_f", "func_r"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# memory clocks
[[timing.clock]]
name = ["mclk_f"]
modes = ["func_f", "func_r"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["mclk_r"]
modes = ["func_f", "func_r"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

# mux outputs
[[timing.clock]]
name = ["lclk"]
modes = ["func_f"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["mclk"]
modes = ["func_f"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = ["lclk"]
modes = ["func_r"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["mclk"]
modes = ["func_r"]
period_ns = 1.667
uncertainty_ns = [0.010, 0.050]

# apb
[[timing.clock]]
name = ["pclk"]
modes = ["func_f", "func_r"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz on every tree
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# axi r and b of every channel, 40% of mclk outside each way
[[timing.port]]
name = ["ch*"]
modes = ["func_f", "func_r", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# request order, sourced across the die, and its ready
[[timing.port]]
name = ["ord_*"]
modes = ["func_f", "func_r", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# flit out and credit in
[[timing.port]]
name = ["flit_*"]
modes = ["func_f", "func_r", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# apb
[[timing.port]]
name = ["apb_*"]
modes = ["func_f", "func_r", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port's driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained release rate, from the workload's FIGURE out_bytes_per_cycle
[[goal]]
figure = "bench_out_bytes_per_cycle"
min = 64.0

# outline at rtl freeze: 388.368 x 252.180 um, from the partition sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max = 97939.0
