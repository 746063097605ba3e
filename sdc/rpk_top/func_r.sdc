set lclk_leg lclk_r
set mclk_leg mclk_r
source [file join [file dirname [info script]] functional.sdc]
