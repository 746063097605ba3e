include = ["signoff/rpk_top.limits.toml", "signoff/rpk_top.sources.toml", "signoff/rpk_top_eco.frozen.toml"]
design = "designs/rpk_top_eco.json"

# the top is large, so every tool gets four times its time-out
patience = 4

[files]
synth = "build/rpk_top_eco/synth.v"
odb = "build/rpk_top_eco/final.odb"
gds = "build/rpk_top_eco/final.gds"

[[mode]]
name = "func_f"
sdc = ["sdc/rpk_top/func_f.sdc", "sdc/rpk_top_eco/irq.sdc"]

[[mode]]
name = "func_r"
sdc = ["sdc/rpk_top/func_r.sdc", "sdc/rpk_top_eco/irq.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rpk_top/shift.sdc", "sdc/rpk_top_eco/irq.sdc"]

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
to = ["u_apb*snapshot*", "u_apb*error*", "u_apb*int_enable*", "u_apb*irq*"]
reason = "the register index and write fields are held in pclk while the request is up, and lclk reads them once it sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb*snapshot*"]
to = ["u_apb*apb_prdata*"]
reason = "the snapshot loads only at the lclk edge that raises the acknowledge, and the acknowledge holds through an lclk reset and the two edges after it, so the snapshot stays steady until pclk has seen the acknowledge, loaded prdata and dropped the request"

# only ERROR and INT_ENABLE are writable, each in its bits 3:1
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "APB writes reach only the ERROR and INT_ENABLE registers, whose fields are bits 3 to 1; the other data bits are ignored as the register map states"

# The change's own targets, derived in runs/eco-2.rst from the patch stage,
# before any route: the 216 cells that the patch copies (the 210 gates of
# the cones that differ and the 6 new flops), about 8.5 repeaters on each of
# the 50 new nets that cross the die (some 330 um at one repeater each
# 40 um) and up to 10 hold and timing cells; the 392 gates that only the old
# cones read; no released cell moved; the 783 rewired nets and the
# neighbours that the router takes up with them.
[[goal]]
figure = "cells_added"
max = 651
[[goal]]
figure = "cells_removed"
max = 392
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 1200
