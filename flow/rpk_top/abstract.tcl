source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

read_top_lefs
read_db $::env(TOP_DIR)/final.odb

file mkdir $::env(TOP_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(TOP_DIR)/views/$design.lef
