`verilator_config

// the partition is verilated once and shared by its eight copies, which keeps the top build short
hier_block -module "rpk_chan"
