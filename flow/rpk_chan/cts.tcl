source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/rpk_chan/settings.tcl

read_kit_lefs
read_kit_corners $repair_corners
read_db $::env(CHAN_DIR)/3_place.odb
set_kit_rules
read_mode_sdc $::env(CHAN_SDC_F)
set_chan_routing
set_wire_rc -clock -layer $clock_wire_layer

# clock trees
foreach clock {lclk mclk} {
  build_clock_tree [[ord::get_db_block] findNet $clock] $clock_tree_limits $clock_tree_cells \
    [dict get $clock_tree_delays $clock]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $::env(CHAN_DIR)/reports
report_clock_trees $::env(CHAN_DIR)/reports/cts_tree.rpt

# port budgets from the mean arrival
set ::clock_tree_built 1
read_mode_sdc $::env(CHAN_SDC_F)
unset_case_analysis [get_ports [concat $scan_enable $scan_in]]
estimate_parasitics -placement

# repair at both corners, the shift paths included
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing cts $::env(CHAN_DIR)/reports/cts_timing.rpt
report_design_area
write_db $::env(CHAN_DIR)/4_1_cts.odb
