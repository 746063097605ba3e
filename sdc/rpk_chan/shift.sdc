# both clock pins carry scan_clk from the top in shift
create_clock -name scan_clk -period 10000 [get_ports {lclk mclk}]

set lclk_clock scan_clk
set mclk_clock scan_clk
source [file join [file dirname [info script]] interfaces.sdc]

# scan ports, 40% of scan_clk outside
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -max [expr {0.4 * $lclk_period}] {*}$at_lclk $scan_inputs
set_input_delay -min 0 {*}$at_lclk $scan_inputs
set_output_delay -max [expr {0.4 * $lclk_period}] {*}$at_lclk [get_ports scan_out*]
set_output_delay -min 0 {*}$at_lclk [get_ports scan_out*]
