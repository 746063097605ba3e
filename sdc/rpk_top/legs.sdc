# mux leg state reaches the rate controller only through lclk synchronizers
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks {lclk_f lclk_r mclk_f mclk_r}] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks {lclk_f lclk_r mclk_f mclk_r}] -to [get_clocks lclk]

# each leg turns on only after its synchronizer sees the other leg off
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks lclk_f] -to [get_clocks lclk_r]
set_false_path -hold -from [get_clocks lclk_f] -to [get_clocks lclk_r]
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks lclk_r] -to [get_clocks lclk_f]
set_false_path -hold -from [get_clocks lclk_r] -to [get_clocks lclk_f]
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks mclk_f] -to [get_clocks mclk_r]
set_false_path -hold -from [get_clocks mclk_f] -to [get_clocks mclk_r]
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks mclk_r] -to [get_clocks mclk_f]
set_false_path -hold -from [get_clocks mclk_r] -to [get_clocks mclk_f]
