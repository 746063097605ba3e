create_clock -name lclk -period 2000 [get_ports lclk]
create_clock -name mclk -period 1667 [get_ports mclk]

source [file join [file dirname [info script]] functional.sdc]
