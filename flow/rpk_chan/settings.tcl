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

# corners repaired in one session, the flow's names against the kit's
set repair_corners {slow SS fast FF}

# clock tree: every register behind a root, branches, a gate and a leaf
# stage. The gate stage holds the design's clock gates, copied so that each
# drives one leaf buffer beside it, since an ICGx1 is too weak for more. A
# leaf spans at most 30 um (half its box), since the line assembly's
# registers lie all over the partition and a leaf of 87 um had 60.1 ps of
# slew at the typical corner, over the 60 ps limit for clock pins.
set clock_wire_layer M4
set clock_tree_limits {gate 24 leaf 24 branch 8 span 30}
set clock_tree_cells {
  gate BUFx4_ASAP7_75t_SL
  leaf BUFx12_ASAP7_75t_SL
  branch BUFx16f_ASAP7_75t_SL
  root BUFx24_ASAP7_75t_SL
  delay BUFx2_ASAP7_75t_L
}

# In shift both clock pins carry scan_clk, so lclk's small tree gets six
# delay cells to reach mclk's mean insertion (198 ps at the slow corner)
# and the paths between the trees keep their hold.
set clock_tree_delays {lclk 6 mclk 0}

# repair margins. Extraction took 2 ps of hold from the global route's
# estimate, and flat timing at the top takes a few more.
set setup_margin 10
set hold_margin 8
