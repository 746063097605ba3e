include = "signoff/rpk_chan.limits.toml"
design = "designs/rpk_chan.json"

[files]
synth = "build/rpk_chan/synth.v"
odb = "build/rpk_chan/final.odb"
gds = "build/rpk_chan/final.gds"

[[mode]]
name = "func_f"
sdc = ["sdc/rpk_chan/func_f.sdc"]

[[mode]]
name = "func_r"
sdc = ["sdc/rpk_chan/func_r.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rpk_chan/shift.sdc"]

# the partition holds no macro, but its bench is the top's, which simulates them
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# axi r and b, port to first flop within 50% of mclk
[[timing.port]]
name = ["axi_*"]
input_pct = [0, 50]
output_pct = [0, 50]

# macro write, flop to pin within 50% of mclk
[[timing.port]]
name = ["mem_*"]
output_pct = [0, 50]

# status and completion, flop to pin within 40% of lclk, with the readies arriving at 40%
[[timing.port]]
name = ["sts_*", "cpl_*"]
input_pct = [0, 40]
output_pct = [0, 60]

# scan ports in shift, and the scan outputs against their chain's clock in the functional modes too
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains, and the rtl only declares the scan ports with scan_out tied low"

# crossings
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
reason = "the raw mrst_n pin is synchronized into mclk and lclk, and every other flop takes a synchronized copy"

[[crossing]]
scheme = "synchroniser"
from = ["rate_hold"]
reason = "rate_hold comes from a top lclk flop and is synchronized into mclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_rst_lclk*"]
reason = "the lclk copy of the reset is seen again in mclk, so that rready stays low until both sides have left reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_sts_fifo*wr_*", "u_sts_fifo*rd_*", "u_cpl_fifo*wr_*", "u_cpl_fifo*rd_*"]
reason = "gray-coded fifo pointers, one bit changing per push or pop, named with the binary pointers because synthesis merges the top bit of each pair"

[[crossing]]
scheme = "qualified"
from = ["u_sts_fifo*storage*", "u_cpl_fifo*storage*"]
reason = "a fifo word is written before its write pointer moves and is read only once that pointer is seen in lclk"
