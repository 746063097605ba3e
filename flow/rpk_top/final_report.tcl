source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/parasitics.tcl
source flow/common/clock.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl

set mode $::env(MODE)
read_top_corners $repair_corners
read_db $::env(TOP_DIR)/final.odb
set_kit_rules
read_extracted $::env(TOP_DIR)/views/$design.spef [dict keys $repair_corners]

set ::clock_tree_built 1
set sdc [dict get [list func_f $::env(TOP_SDC_F) func_r $::env(TOP_SDC_R) shift $::env(TOP_SDC_SHIFT)] $mode]
read_mode_sdc $sdc
report_stage_timing $mode $::env(TOP_DIR)/reports/final_$mode.rpt
report_clock_trees $::env(TOP_DIR)/reports/final_tree_$mode.rpt
foreach corner [dict keys $repair_corners] {
  report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(TOP_DIR)/reports/final_$mode.rpt
}
