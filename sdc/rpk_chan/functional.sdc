# scan_en selects the functional inputs of every scan flop
set_case_analysis 0 [get_ports scan_en]

# scan_in is read only while scan_en is high
set_case_analysis 0 [get_ports scan_in*]

set lclk_clock lclk
set mclk_clock mclk
source [file join [file dirname [info script]] interfaces.sdc]

# scan outputs against the clock of the last flop of their chain
foreach port [get_ports scan_out*] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    foreach clock [get_property $start clock_domains] {
      set at_clock [set at_[get_name $clock]]
      set period [set [get_name $clock]_period]
      set_output_delay -max [expr {0.4 * $period}] {*}$at_clock -add_delay $port
      set_output_delay -min 0 {*}$at_clock -add_delay $port
    }
  }
}

# status and completion fifos: gray pointers through synchronizers, and words held until their pointer arrives
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks lclk]
set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks mclk]
