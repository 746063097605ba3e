source flow/common/kit.tcl
source flow/rpk_chan/settings.tcl

read_kit_design SS $::env(CHAN_DIR)/5_1_grt.odb
set_chan_routing

# detailed route, on the layers that set_chan_routing allows
detailed_route \
  -output_drc $::env(CHAN_DIR)/reports/route_drc.rpt \
  -output_maze $::env(CHAN_DIR)/logs/route_maze.log \
  -verbose 1

# antennas, which the kit's technology file does not rule
check_antennas -report_file $::env(CHAN_DIR)/reports/antennas.rpt

# fill
set fillers {}
foreach vt $kit_vts {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

report_design_area
write_db $::env(CHAN_DIR)/5_route.odb
