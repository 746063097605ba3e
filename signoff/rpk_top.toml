include = ["signoff/rpk_top.limits.toml", "signoff/rpk_top.sources.toml"]
design = "design.json"

# the top is large, so every tool gets four times its time-out
patience = 4

[files]
synth = "build/rpk_top/synth.v"
odb = "build/rpk_top/final.odb"
gds = "build/rpk_top/final.gds"

[[mode]]
name = "func_f"
sdc = ["sdc/rpk_top/func_f.sdc"]

[[mode]]
name = "func_r"
sdc = ["sdc/rpk_top/func_r.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rpk_top/shift.sdc"]

# the kit's register file model has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the hardened partition, by the views that its own flow writes
[[macro]]
name = "rpk_chan"
lef = "build/rpk_chan/views/rpk_chan.lef"
gds = "build/rpk_chan/final.gds"
report = "build/signoff_chan/report.json"
lib = { slow = "build/rpk_chan/views/rpk_chan_slow.lib", typical = "build/rpk_chan/views/rpk_chan_typical.lib", fast = "build/rpk_chan/views/rpk_chan_fast.lib" }

# scan outputs are timed against their chain's clock in the functional modes too, with
# 10% of its period outside
[[timing.port]]
name = ["scan_out*"]
modes = ["func_f", "func_r"]
output_pct = [0, 10]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the rtl joins the partitions' chains to the scan ports; the flow swaps in the top's scan flops and stitches them between each lclk chain and its scan_out, and the pclk flops from scan_in[15], which the rtl leaves unread, to scan_out[15], which it ties low"

# resets: raw pins into the top's own synchronizers, and mrst_n on to every partition
[[crossing]]
scheme = "reset"
from = ["lrst_n", "prst_n"]
reason = "raw reset pins, each sampled as data by a two-stage rpk_sync in its own clock"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_clkrst*u_mrst_sync*"]
reason = "the raw mrst_n pin is sampled by a two-stage rpk_sync for the top's lclk copy"

[[crossing]]
scheme = "other"
from = ["mrst_n"]
to = ["u_chan*mrst_n"]
reason = "each partition synchronizes the raw pin in both its clocks, which its own crossings check covers"

# rate change handshake
[[crossing]]
scheme = "synchroniser"
from = ["rate_req", "rate_done"]
reason = "link layer levels, held until the block answers"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel", "u_clkrst*_mux*u_sync*"]
gated_by = ["rate_sel", "u_clkrst*_mux*u_sync*"]
reason = "each mux leg turns on only after its own synchronizer sees rate_sel and the other leg off, and both muxes report their legs to lclk"

[[crossing]]
scheme = "other"
from = ["u_clkrst*rate_hold*"]
to = ["u_chan*rate_hold"]
reason = "every partition synchronizes rate_hold into mclk, which its own crossings check covers"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*rate_held"]
reason = "each partition answers a hold with a level from an mclk flop"

# apb snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*request", "u_apb*acknowledge"]
reason = "request and acknowledge are levels, each raised only after the other side's level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb*"]
to = ["u_apb*snapshot*", "u_apb*error*"]
reason = "the register index and write fields are held in pclk while the request is up, and lclk reads them once it sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb*snapshot*"]
to = ["u_apb*apb_prdata*"]
reason = "the snapshot is held in lclk until pclk sees the acknowledge and loads prdata, except across an lrst_n, where release 1.0 can load it again less than one lclk cycle before pclk takes it (a fault that release 1.1 mends)"

# only ERROR is writable, and only its bits 3:1 are flags
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "APB writes reach only the ERROR register, whose flags are bits 3 to 1; the other data bits are ignored as the register map states"
