source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl

read_top_corners $repair_corners
read_db $::env(TOP_DIR)/4_cts.odb
set_kit_rules
set_top_routing

# The router finds the clock nets through the clocks, so the SDC comes
# first. Without it the tree's nets took the signal layers and detours of
# up to 2.8 times their length, which added up to 140 ps of insertion.
read_mode_sdc $::env(TOP_SDC_F)
set_propagated_clock [all_clocks]

# The trunks, the H-trees and the top's own trees down to their leaf
# buffers get M6 and M7, which lie nearly empty over the partitions. The
# router counts a net as a clock net when the clocks reach it, so for the
# length of the global route the clocks are cut at the partition pin
# buffers, at the macro clock chains and at the leaf buffers, whose nets
# take the signal layers. Cut at the top's tree root instead, its branches
# ran as signals and its registers came 210 ps later than estimated.
set block [ord::get_db_block]
set htree_cells {^clkbuf_(lclk|mclk)_(mux|rise_\d+|trunk_\d+|part_delay_\d+|centre|half\d|drop\d|column\d|east_\d+|east_drop_\d+)$}
set htree_nets 0
set htree_loads {}
foreach inst [$block getInsts] {
  if {![regexp $htree_cells [$inst getName]]} {
    continue
  }
  incr htree_nets
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$term getInst] getName]
    if {[$term isInputSignal] && ![regexp $htree_cells $load] && ![regexp {^clkbuf_lclk_(east_delay_\d+|root_0)$} $load]} {
      lappend htree_loads $load
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_leaf_\d+$} [$inst getName]]} {
    lappend htree_loads [$inst getName]
  }
}
# Each cell is looked up by its own name: given the whole list, get_cells
# doubled the backslashes of the 256 u_status leaves' escaped brackets and
# found none of them (STA-0349), so their nets were routed as clock nets on
# M6 and M7 (957 clock nets where 701 were meant, top-route-4).
set htree_cut [lmap name $htree_loads {expr {[llength [set cell [get_cells -quiet $name]]] == 1 ? $cell : [continue]}}]
if {[llength $htree_cut] != [llength $htree_loads]} {
  error "clock routing: [llength $htree_cut] of [llength $htree_loads] cells found to cut the clocks at"
}
puts "clock routing: $htree_nets trunk and H-tree nets and the top's trees on $htree_clock_layers, clocks cut at [llength $htree_cut] cells"
set_disable_timing $htree_cut
set_routing_layers -clock $htree_clock_layers

# The tree's own nets (its trunks, centres, halves, drops, columns and the
# east chain) are routed first, alone, globally and in detail; their wires
# then stand as obstructions in the global route of every other net, which
# leaves them as they are. Routed among the signals, the trunk's end, the
# centres, the halves and the east chain took detours of up to 3.4 times
# their span through M7 and down to M2 to M5 (lclk_trunk_3: 287.8 um of
# guide over an 84.5 um span), since the global router routes in two
# dimensions first, where the channel under the north partitions is full on
# the signal layers although its M6 is not. The top's lclk registers then
# came at 772.3 ps on average at SS; with the tree's nets routed first, at
# 554.8 ps (trials of run top-groute-1).
#
# The channel macros' clock chains and the partition pin buffers' nets
# hang below the cut, so they take the signal layers, and they are routed
# first too. Routed among the signals, the last net of column 2's macro
# chains ran 224.0 um of guide over a 57.8 um span (lclk_mem2_delay_4) and
# 162.4 over 57.3 (mclk_mem2_delay_3), and those macros' write clocks came
# 61.5 to 74.5 ps after the partition registers that launch their data
# (top-signoff-4), where the tree aims at 25 ps before them.
set chain_cells {^clkbuf_(lclk|mclk)_(mem\d_(delay_\d+|\d|feed)|chan\d)$}
set chain_nets 0
set tree_nets [lmap inst [$block getInsts] {
  if {[regexp $chain_cells [$inst getName]]} {
    incr chain_nets
  } elseif {![regexp $htree_cells [$inst getName]]} {
    continue
  }
  [$inst findITerm Y] getNet
}]
if {$chain_nets == 0} {
  error "clock routing: no macro chain or partition pin buffer found"
}
set tree_names [dict create]
foreach net $tree_nets {
  dict set tree_names [$net getName] 1
}
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $tree_names [$net getName]]} {
    $net setSpecial
    lappend others $net
  }
}
pin_access
global_route -verbose
detailed_route -droute_end_iter 5 -verbose 1 -output_drc $::env(TOP_DIR)/reports/tree_route_drc.rpt
set tree_markers [drt::detailed_route_num_drvs]
foreach net $others {
  $net clearSpecial
}
if {$tree_markers > 0} {
  error "clock routing: the tree's own route left $tree_markers markers"
}
set unrouted [lmap net $tree_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted] > 0 || [llength $tree_nets] != $htree_nets + $chain_nets} {
  error "clock routing: [llength $tree_nets] tree nets of [expr {$htree_nets + $chain_nets}], without wires: [join $unrouted {, }]"
}
puts "clock routing: [llength $tree_nets] tree nets, $chain_nets of them macro chain and partition pin nets, routed ahead of [llength $others] others"

# Each tree net's guides against its span. The global route below does not
# touch them.
set lines {}
foreach net $tree_nets {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set guide 0.0
  foreach g [$net getGuides] {
    set box [$g getBox]
    set guide [expr {$guide + max(0.0, max([$box dx], [$box dy]) / 1000.0 - 0.57)}]
  }
  lappend lines [format "%-20s span %6.1f um, guides %6.1f um" [$net getName] $span $guide]
}
file mkdir $::env(TOP_DIR)/reports
set file [open $::env(TOP_DIR)/reports/tree_route.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# global route of every other net
global_route -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt -verbose
set routed [lmap net $tree_nets {expr {[llength [$net getGuides]] > 0 ? $net : [continue]}}]
if {[llength $routed] != [llength $tree_nets]} {
  error "clock routing: the global route left [llength $routed] of [llength $tree_nets] tree nets with guides"
}

# The session's router holds no route of the tree's nets, so the wires are
# estimated in the next session, from the guides that the database keeps.
write_db $::env(TOP_DIR)/5_1_0_groute.odb
