source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_chan/settings.tcl

set mode $::env(MODE)
read_kit_design SS $::env(CHAN_DIR)/3_place.odb
read_mode_sdc [dict get [list func_f $::env(CHAN_SDC_F) func_r $::env(CHAN_SDC_R)] $mode]
set_chan_routing
estimate_parasitics -placement
report_mode_timing $mode $::env(CHAN_DIR)/reports/place_$mode.rpt
check_constraints
