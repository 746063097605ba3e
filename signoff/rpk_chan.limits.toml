# rpk_chan: one channel partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 40000

[limits]
# the partition's share of the 3% per rail, beside the top's 2.4%
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

# functional clocks by mode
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

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
