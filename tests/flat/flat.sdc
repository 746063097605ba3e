proc partition_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    if {[string match u_chan*/* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# In the functional modes each partition bounds its own crossings between lclk and mclk (status and completion
# fifos, and the lclk reset seen again in mclk). Flattened, those registers run on the top's clocks of the same
# names, so the bound is set again between the partition registers of the two clocks.
if {$flat_mode ne "shift"} {
  set partition_lclk [partition_registers lclk]
  set partition_mclk [partition_registers mclk]

  # gray pointers through synchronizers, and fifo words held until their pointer arrives
  set_max_delay $crossing_ps -ignore_clock_latency -from $partition_mclk -to $partition_lclk
  set_false_path -hold -from $partition_mclk -to $partition_lclk
  set_max_delay $crossing_ps -ignore_clock_latency -from $partition_lclk -to $partition_mclk
  set_false_path -hold -from $partition_lclk -to $partition_mclk
}

# The top bounds rate_hold at the partition pin, which is no endpoint once the partition is flattened, so the
# bound is set through the pin. The same exception on mrst_n is not needed, since its pin is fed only from
# the mrst_n port, which the top bounds as an asynchronous input.
set_max_delay $crossing_ps -ignore_clock_latency -through [get_pins u_chan*/rate_hold]
set_false_path -hold -through [get_pins u_chan*/rate_hold]
