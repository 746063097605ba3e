# derates, with 10% on the register files that have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_lclk [at_mean_arrival lclk]
set at_mclk [at_mean_arrival mclk]
set at_pclk [at_mean_arrival pclk]

# axi r and b of every channel, 40% of mclk outside each way
# The top has no mclk register of its own, so every AXI port ends in a partition, whose
# registers see mclk at its clock pin plus the partition's own insertion (166 to 194 ps at
# SS, 110 to 124 ps at FF). Each channel's budgets count from its partition's registers,
# with the pin as the reference once the tree is built. Setup takes the longer insertion
# and hold the shorter one, so that neither corner is timed optimistically.
set partition_insertion_long 194
set partition_insertion_short 110
for {set n 0} {$n < 8} {incr n} {
  set at_partition [list -clock mclk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend at_partition -reference_pin [get_pins u_chan$n/mclk]
  }
  set axi_inputs [get_ports -filter "direction == input" ch${n}_*]
  set axi_outputs [get_ports -filter "direction == output" ch${n}_*]
  set_input_delay -max [expr {0.4 * $mclk_period + $partition_insertion_long}] {*}$at_partition $axi_inputs
  set_input_delay -min $partition_insertion_short {*}$at_partition $axi_inputs
  set_output_delay -max [expr {0.4 * $mclk_period - $partition_insertion_short}] {*}$at_partition $axi_outputs
  set_output_delay -min [expr {-$partition_insertion_long}] {*}$at_partition $axi_outputs
}

# request order, 50% of lclk each way
set order_inputs [get_ports -filter "direction == input" ord_*]
set_input_delay -max [expr {0.5 * $lclk_period}] {*}$at_lclk $order_inputs
set_input_delay -min 0 {*}$at_lclk $order_inputs
set_output_delay -max [expr {0.5 * $lclk_period}] {*}$at_lclk [get_ports ord_ready]
set_output_delay -min 0 {*}$at_lclk [get_ports ord_ready]

# flit words out and credits in, 45% of lclk
set flit_outputs [get_ports -filter "direction == output" flit_*]
set_input_delay -max [expr {0.45 * $lclk_period}] {*}$at_lclk [get_ports flit_credit]
set_input_delay -min 0 {*}$at_lclk [get_ports flit_credit]
set_output_delay -max [expr {0.45 * $lclk_period}] {*}$at_lclk $flit_outputs
set_output_delay -min 0 {*}$at_lclk $flit_outputs

# apb, 40% of pclk each way
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay -max [expr {0.4 * $pclk_period}] {*}$at_pclk $apb_inputs
set_input_delay -min 0 {*}$at_pclk $apb_inputs
set_output_delay -max [expr {0.4 * $pclk_period}] {*}$at_pclk $apb_outputs
set_output_delay -min 0 {*}$at_pclk $apb_outputs

# every crossing and asynchronous pin is bounded by the shortest period that runs, lclk_f's
set crossing_ps 1000

# resets and the rate handshake are asynchronous and land in synchronizers at the west edge
set async_inputs [get_ports {lrst_n mrst_n prst_n rate_req rate_sel rate_done}]
set_max_delay $crossing_ps -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# the link layer reads rate_idle through its own synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -to [get_ports rate_idle]
set_false_path -hold -to [get_ports rate_idle]

# every partition synchronizes mrst_n and rate_hold into its own clocks
set_max_delay $crossing_ps -ignore_clock_latency -to [get_pins {u_chan*/mrst_n u_chan*/rate_hold}]
set_false_path -hold -to [get_pins {u_chan*/mrst_n u_chan*/rate_hold}]

# rate_held leaves a partition mclk flop for an lclk synchronizer
set_max_delay $crossing_ps -ignore_clock_latency -through [get_pins u_chan*/rate_held]
set_false_path -hold -through [get_pins u_chan*/rate_held]
