set lclk_leg lclk_f
set mclk_leg mclk_f
source [file join [file dirname [info script]] functional.sdc]
