set design rpk_chan

# routing, the specification's M5 limit for a partition
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set pin_layer M3

# utilization at the end of the flow, and the share that the clock tree and
# the repairs after it still add to the placed area
set target_utilization 0.58
set tree_growth 0.06

# scan ports, one chain per clock tree
set scan_enable scan_en
set scan_in {scan_in[0] scan_in[1]}
set scan_out {scan_out[0] scan_out[1]}
set asynchronous_inputs {mrst_n rate_hold}

proc set_chan_routing {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}
