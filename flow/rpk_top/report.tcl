source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/settings.tcl

set mode $::env(MODE)
read_top_design SS $::env(TOP_DIR)/3_place.odb
read_mode_sdc [dict get [list func_f $::env(TOP_SDC_F) func_r $::env(TOP_SDC_R)] $mode]
set_top_routing

estimate_parasitics -placement
set report $::env(TOP_DIR)/reports/place_$mode.rpt
report_mode_timing $mode $report

# findings go into the report, and place-top fails on them
if {[catch {check_constraints} findings]} {
  set file [open $report a]
  puts $file $findings
  close $file
}
