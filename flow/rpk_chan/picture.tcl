source flow/common/kit.tcl
source flow/common/picture.tcl

read_kit_lefs
read_db $::env(CHAN_DIR)/3_place.odb
file delete $::env(CHAN_DIR)/rpk_chan_placed.png
save_layout_picture $::env(CHAN_DIR)/rpk_chan_placed.png
