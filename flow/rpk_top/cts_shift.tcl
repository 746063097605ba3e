source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl

read_top_corners $repair_corners
read_db $::env(TOP_DIR)/4_2_cts.odb
set_kit_rules
set_top_routing
set_wire_rc -clock -layer $clock_wire_layer

# Shift has hold checks that the functional constraints leave out: scan_en
# and scan_in against the mean arrival, and paths between the trees, which
# all carry scan_clk.
read_mode_sdc $::env(TOP_SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc $::env(TOP_SDC_SHIFT)
estimate_parasitics -placement
report_stage_timing shift $::env(TOP_DIR)/reports/cts_shift_before_repair.rpt

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing shift $::env(TOP_DIR)/reports/cts_shift_timing.rpt
write_db $::env(TOP_DIR)/4_cts.odb
