# setup uncertainty 3% of each period
foreach clock [get_clocks *] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold 10 $clock
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_lclk [at_mean_arrival $lclk_clock]
set at_mclk [at_mean_arrival $mclk_clock]
set lclk_period [get_property [get_clocks $lclk_clock] period]
set mclk_period [get_property [get_clocks $mclk_clock] period]

# axi r and b, port to first flop within 50% of mclk
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -max [expr {0.5 * $mclk_period}] {*}$at_mclk $axi_inputs
set_input_delay -min 0 {*}$at_mclk $axi_inputs
set_output_delay -max [expr {0.5 * $mclk_period}] {*}$at_mclk $axi_outputs
set_output_delay -min 0 {*}$at_mclk $axi_outputs

# macro write, flop to pin within 50% of mclk
set_output_delay -max [expr {0.5 * $mclk_period}] {*}$at_mclk [get_ports mem_*]
set_output_delay -min 0 {*}$at_mclk [get_ports mem_*]

# status and completion, flop to pin within 40% of lclk
set lclk_outputs [get_ports -filter "direction == output" {sts_* cpl_*}]
set_output_delay -max [expr {0.6 * $lclk_period}] {*}$at_lclk $lclk_outputs
set_output_delay -min 0 {*}$at_lclk $lclk_outputs

# sts_ready and cpl_ready come straight from top flops at the east end, whose clock and wire take 40%
set_input_delay -max [expr {0.4 * $lclk_period}] {*}$at_lclk [get_ports {sts_ready cpl_ready}]
set_input_delay -min 0 {*}$at_lclk [get_ports {sts_ready cpl_ready}]

# every crossing and asynchronous pin is bounded by the shortest period of any mode, lclk's in func_f
set crossing_ps 1000

# mrst_n and rate_hold are synchronized inside, into each clock that reads them
set_max_delay $crossing_ps -ignore_clock_latency -from [get_ports {mrst_n rate_hold}]
set_false_path -hold -from [get_ports {mrst_n rate_hold}]

# the top reads rate_held through an lclk synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -to [get_ports rate_held]
set_false_path -hold -to [get_ports rate_held]
