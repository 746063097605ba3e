source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_chan/settings.tcl

read_kit_lefs
read_kit_corners $repair_corners
read_db $::env(CHAN_DIR)/4_1_cts.odb
set_kit_rules
set_chan_routing
set_wire_rc -clock -layer $clock_wire_layer

# Shift has hold checks that the functional constraints leave out: scan_en
# and scan_in against the mean arrival, and paths between the two trees,
# which both carry scan_clk.
read_mode_sdc $::env(CHAN_SDC_SHIFT)
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_sdc $::env(CHAN_SDC_SHIFT)
estimate_parasitics -placement

repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_stage_timing shift $::env(CHAN_DIR)/reports/cts_shift_timing.rpt
write_db $::env(CHAN_DIR)/4_cts.odb
