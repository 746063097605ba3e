source flow/common/kit.tcl
source flow/rpk_chan/settings.tcl

read_kit_lefs
read_db $::env(CHAN_DIR)/$::env(SOURCE).odb

# the top routes nothing over the partition below M6
file mkdir $::env(CHAN_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(CHAN_DIR)/views/$design.lef
