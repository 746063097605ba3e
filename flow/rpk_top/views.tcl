source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/settings.tcl

set corner $::env(CORNER)
set view [dict get {slow SS typical TT fast FF} $corner]
read_top_lefs
read_kit_liberty $view
read_liberty $kit_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(TOP_CHAN_VIEWS)/rpk_chan_$corner.lib
read_db $::env(TOP_DIR)/final.odb
set_kit_rules
read_spef $::env(TOP_DIR)/views/$design.spef
set ::clock_tree_built 1

# write_timing_model folds each port's driving cell into every arc, so the
# views are written with the SDC's port drivers left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_sdc $::env(TOP_SDC_F)

# the chip derates the model's arcs itself
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(TOP_DIR)/views/${design}_$corner.lib
