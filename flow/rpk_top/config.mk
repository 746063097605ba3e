export DESIGN_NAME = rpk_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# rpk_chan is a black box, described by its liberty view once the partition has one
export SYNTH_BLACKBOXES = rpk_chan
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TOP_SYNTH_LIBS)

# slow corner, and lvt first so that flops and clock buffers are lvt
export CORNER = WC
export ASAP7_USE_VT = $(TOP_VT)

# the stock adder map gives slow ripple chains at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# units keep their instance names, so the floorplan can fence them
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
