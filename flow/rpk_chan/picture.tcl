source flow/common/kit.tcl
source flow/common/picture.tcl

set source $::env(SOURCE)
set picture $::env(CHAN_DIR)/rpk_chan_$::env(NAME).png
read_kit_lefs
read_db $::env(CHAN_DIR)/$source.odb
file delete $picture
save_layout_picture $picture $::env(WIDTH)
