create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the plls keep running under test and clock only the mux legs
create_clock -name lclk_f -period 1000 [get_ports lclk_f]
create_clock -name lclk_r -period 2000 [get_ports lclk_r]
create_clock -name mclk_f -period 1250 [get_ports mclk_f]
create_clock -name mclk_r -period 1667 [get_ports mclk_r]

# test_mode puts scan_clk on every tree
create_generated_clock -name lclk -source [get_ports scan_clk] -divide_by 1 [get_pins u_clkrst/u_lclk_mux/u_or/Y]
create_generated_clock -name mclk -source [get_ports scan_clk] -divide_by 1 [get_pins u_clkrst/u_mclk_mux/u_or/Y]
create_generated_clock -name pclk -source [get_ports scan_clk] -divide_by 1 [get_pins u_clkrst/u_pclk_mux/u_or/Y]

set lclk_period [get_property [get_clocks scan_clk] period]
set mclk_period $lclk_period
set pclk_period $lclk_period

# the shift limit of 3% of scan_clk binds every clock, so the pll clocks take 300 ps too
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test_mode is high throughout shift
set_case_analysis 1 [get_ports test_mode]

# test_mode gates the pclk leg off, so the pin's value does not matter in shift
set_case_analysis 0 [get_ports pclk]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] legs.sdc]

# scan ports, 40% of scan_clk outside
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -max [expr {0.4 * $lclk_period}] {*}$at_lclk $scan_inputs
set_input_delay -min 0 {*}$at_lclk $scan_inputs
set_output_delay -max [expr {0.4 * $lclk_period}] {*}$at_lclk [get_ports scan_out*]
set_output_delay -min 0 {*}$at_lclk [get_ports scan_out*]
