create_clock -name lclk -period 1000 [get_ports lclk]
create_clock -name mclk -period 1250 [get_ports mclk]

source [file join [file dirname [info script]] functional.sdc]
