source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/scan.tcl
source flow/rpk_chan/settings.tcl

read_kit_design SS $::env(CHAN_DIR)/2_floorplan.odb
read_mode_sdc $::env(CHAN_SDC_F)
set_chan_routing

# The scan enable and scan inputs are left free here, so that the enable
# gets its buffer tree and port buffers, and repair covers the shift paths.
unset_case_analysis [get_ports [concat $scan_enable $scan_in]]

# global placement
remove_buffers
global_placement -timing_driven -density 0.60

# scan chains, stitched by location
stitch_scan_chains $scan_in $scan_out $asynchronous_inputs 1.62

# port buffers and repair
buffer_ports -buffer_cell $kit_port_buffer
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_design_area
write_db $::env(CHAN_DIR)/3_place.odb
