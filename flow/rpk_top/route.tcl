source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

read_top_design SS $::env(TOP_DIR)/5_1_grt.odb
set_top_routing

# Detailed route, on the layers that set_top_routing allows. The router stops
# after its fifth pass, since its markers fell by less than a tenth a pass from
# the ninth on (639 after fourteen passes), and what is left goes to an ECO.
detailed_route \
  -output_drc $::env(TOP_DIR)/reports/route_drc.rpt \
  -output_maze $::env(TOP_DIR)/logs/route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# antennas, which the kit's technology file does not rule
check_antennas -report_file $::env(TOP_DIR)/reports/antennas.rpt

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
write_db $::env(TOP_DIR)/5_route.odb
