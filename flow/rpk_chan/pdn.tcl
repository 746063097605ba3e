source flow/common/kit.tcl
source flow/rpk_chan/settings.tcl

read_kit_lefs
read_db $::env(CHAN_DIR)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M5 straps are the supply pins, and the top's M6 straps cross them.
# Nothing goes above M5, the partition's top layer.
define_pdn_grid -name core -pins M5
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(CHAN_DIR)/2_2_grid.odb
