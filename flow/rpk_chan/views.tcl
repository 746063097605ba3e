source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_chan/settings.tcl

set corner $::env(CORNER)
set source $::env(SOURCE)
read_kit_design [dict get {slow SS typical TT fast FF} $corner] $::env(CHAN_DIR)/$source.odb

# the routed partition is timed on its extracted wires, with its own tree
if {$source eq "final"} {
  read_spef $::env(CHAN_DIR)/views/$design.spef
  set ::clock_tree_built 1
}

# write_timing_model folds each port's driving cell into every arc, so the
# views are written with the SDC's port drivers left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_sdc $::env(CHAN_SDC_F)

# the top derates the model's arcs itself
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {$source ne "final"} {
  set_chan_routing
  estimate_parasitics -placement
}
file mkdir $::env(CHAN_DIR)/views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(CHAN_DIR)/views/${design}_$corner.lib
