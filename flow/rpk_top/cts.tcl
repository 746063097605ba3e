source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl

read_top_corners $repair_corners
read_db $::env(TOP_DIR)/4_1_tree.odb
set_kit_rules
set_top_routing
set_wire_rc -clock -layer $clock_wire_layer

# port budgets from the mean arrival
read_mode_sdc $::env(TOP_SDC_F)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc $::env(TOP_SDC_F)
unset_case_analysis [get_ports {scan_en scan_in*}]
estimate_parasitics -placement
report_stage_timing tree $::env(TOP_DIR)/reports/cts_before_repair.rpt

# repair at both corners, the shift paths included
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing cts $::env(TOP_DIR)/reports/cts_timing.rpt
report_clock_trees $::env(TOP_DIR)/reports/cts_tree.rpt
report_design_area
write_db $::env(TOP_DIR)/4_2_cts.odb
