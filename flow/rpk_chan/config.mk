export DESIGN_NAME = rpk_chan
export PLATFORM = asap7

export VERILOG_FILES = $(CHAN_RTL)
export SDC_FILE = $(CHAN_SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# slow corner, and lvt first so that flops and clock buffers are lvt
export CORNER = WC
export ASAP7_USE_VT = $(CHAN_VT)

# the stock adder map gives slow ripple chains at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
