source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/rpk_chan/settings.tcl

read_kit_lefs
read_kit_corners $repair_corners
read_db $::env(CHAN_DIR)/5_route.odb
set_kit_rules

# The database and its DEF are written before extraction, which drops the
# router's patches from the wires.
write_db $::env(CHAN_DIR)/final.odb
write_def $::env(CHAN_DIR)/final.def

# netlist for the top, without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $::env(CHAN_DIR)/views
write_verilog -remove_cells $physical $::env(CHAN_DIR)/views/$design.v

# parasitics, one set for both corners since the kit has one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(CHAN_DIR)/views/$design.spef
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $::env(CHAN_DIR)/views/$design.spef
}

set ::clock_tree_built 1
read_mode_sdc $::env(CHAN_SDC_F)
report_stage_timing final $::env(CHAN_DIR)/reports/final_timing.rpt
report_clock_trees $::env(CHAN_DIR)/reports/final_tree.rpt
report_design_area
