source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/rpk_chan/settings.tcl

read_kit_lefs
read_db $::env(CHAN_DIR)/2_2_grid.odb

swap_scan_flops $scan_enable

write_db $::env(CHAN_DIR)/2_floorplan.odb
