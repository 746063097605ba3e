source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl
source flow/common/scan.tcl

read_top_corners $repair_corners
read_db $::env(ECO_START)
set_kit_rules
set_top_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)
set unit $::env(ECO_UNIT)

# registers by their rtl names; the released netlist's names carry the
# type suffix that synthesis gave them, and the database escapes brackets
proc register_name {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  return $name
}
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $unit/* $name] && [$inst findITerm SI] ne "NULL"} {
    dict set registers [register_name [string range $name [string length $unit/] end]] $inst
  }
}
puts "eco patch: [dict size $registers] scan flops in $unit"

# the fill goes now and comes back after the route
remove_fillers

# every load of a net, and the cells whose outputs drive nothing
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
    lappend terms {*}[lmap term [$net getBTerms] {$term getName}]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc has_loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc unloaded {inst} {
  set outputs 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      incr outputs
      if {[has_loads [$term getNet]]} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isBlock] && [$inst findITerm CLK] eq "NULL"}
}

set dead_before [dict create]
foreach inst [$block getInsts] {
  if {[logic_cell $inst] && [unloaded $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

# The strip between the partitions' north edges and the core's holds five
# rows under the supply straps. New cells there left markers against the
# straps and the partitions' outlines (run eco-2), so the strip takes no new
# cell. Its tracks stay open to the changed nets: the nets that cross the
# die between the partitions' channels need them, and without them took
# three times their length through the macro rows (run eco-5).
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set strip [list [expr {[$core xMin] / double($dbu)}] [expr {$strip_bottom / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set blockages_before [llength [$block getBlockages]]
create_blockage -region $strip
puts "eco patch: no new cell in the north strip {$strip} um"

# The legalizer is set up on the unchanged placement, and the global
# router follows every change from here on. New and resized cells keep
# two sites free on each side, since where they stood packed beside the
# APB's lclk side the router left M2 shorts to the released wires there
# (run eco-2: about 35 markers).
proc legalize {} {
  global placed_before
  set locked {}
  set padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      dpl::set_padding_inst $inst 2 2
      incr padded
    }
  }
  puts "eco patch: $padded new or resized cells legalized with two free sites each side"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
global_route -start_incremental

# The unit's inputs and the outputs of its sub-units, each by the cells
# that read it in the released netlist, back through the repair's buffers.
# The release's timing repair may have swapped like pins of a cell, so the
# net that most of those pins come from is taken, and any disagreement is
# reported.
proc root_net {net} {
  while 1 {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set inputs [dict create]
dict for {leaf loads} $eco_leaf_loads {
  set votes [dict create]
  set branches [dict create]
  foreach load $loads {
    lassign $load cell pin
    set inst [$block findInst $unit/[db_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set root [[root_net [$term getNet]] getName]
      dict incr votes $root
      dict lappend branches $root [[$term getNet] getName]
    }
  }
  if {[dict size $votes] == 0} {
    error "eco patch: no cell of the released netlist reads $leaf"
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
  if {[dict size $votes] > 1} {
    puts "eco patch: $leaf read as [join $ranked {, }]; the first is taken"
    if {[lindex $ranked 1] == [lindex $ranked 3]} {
      error "eco patch: no net carries most pins that read $leaf"
    }
  }
  # the branch that most of those loads sit on, behind the release's input
  # and hold buffers, which a path from the root would skip
  set counts [dict create]
  foreach branch [dict get $branches [lindex $ranked 0]] {
    dict incr counts $branch
  }
  set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set inputs $leaf [$block findNet $branch]
}

# new registers, as scan flops like those of the released top, clocked,
# enabled and stitched beside the register named by ECO_NEIGHBOUR
set neighbour [dict get $registers $::env(ECO_NEIGHBOUR)]
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]

# the neighbour's successor on its chain, behind any repair buffers
set chain_next {}
set frontier [list [[$neighbour findITerm QN] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set inst [$term getInst]
    if {$pin eq "SI" || [string match scan_in* $pin] || [string match output_scan_out_* [$inst getName]]} {
      lappend chain_next $term
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $chain_next] != 1} {
  error "eco patch: $::env(ECO_NEIGHBOUR) has [llength $chain_next] chain successors"
}
set chain_next [lindex $chain_next 0]
set chain_net [$chain_next getNet]
$chain_next disconnect
set new_cells {}
foreach flop $eco_new_flops {
  lassign $flop name master
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "eco patch: register $name is a $master"
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $unit/[db_name $name]]
  [$cell findITerm CLK] connect $clock_net
  [$cell findITerm SE] connect $enable_net
  [$cell findITerm SI] connect $chain_net
  set chain_net [odb::dbNet_create $block $unit/eco_[string trimright [string map {[ _ ] _} [register_name $name]] _]_q]
  [$cell findITerm QN] connect $chain_net
  dict set registers [register_name $name] $cell
  lappend new_cells $cell
}
$chain_next connect $chain_net

# the nets of the cones: registers, unit inputs, and nets of their own
set nets [dict create]
proc leaf_net {leaf} {
  global block unit registers inputs nets
  set kind [lindex [split $leaf :] 0]
  set name [string range $leaf [expr {[string length $kind] + 1}] end]
  switch $kind {
    reg {
      if {![dict exists $registers $name]} {
        error "eco patch: no register $name"
      }
      return [[[dict get $registers $name] findITerm QN] getNet]
    }
    port -
    sub {
      return [dict get $inputs $leaf]
    }
    net {
      if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $unit/eco_net_$name]
      }
      return [dict get $nets $name]
    }
    default {
      error "eco patch: cannot connect $leaf"
    }
  }
}

# the cones' cells, named after the synthesized ones
foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco patch: no cell $master"
  }
  set cell [odb::dbInst_create $block $lib_master $unit/eco$name]
  dict for {pin leaf} $pins {
    [$cell findITerm $pin] connect [leaf_net $leaf]
  }
  lappend new_cells $cell
}

# registers whose next state changed, and the new ones
foreach flop $eco_changed_flops {
  lassign $flop name leaf
  set term [[dict get $registers [register_name $name]] findITerm D]
  $term disconnect
  $term connect [leaf_net $leaf]
}
foreach flop $eco_new_flops {
  lassign $flop name master leaf
  [[dict get $registers [register_name $name]] findITerm D] connect [leaf_net $leaf]
}
global_connect

# New outputs go on the west edge beside the apb pins, on their layer: on
# the free track nearest to the apb pins' span, in their pitch and at least
# as far from the corners as the pin placer keeps pins.
set apb_layers {}
set apb_centres {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] != 0} {
          error "eco patch: [$bterm getName] is not on the west edge"
        }
        lappend apb_layers [[$box getTechLayer] getName]
        lappend apb_centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set apb_size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
      }
    }
  }
}
set apb_layer [lsort -unique $apb_layers]
if {[llength $apb_layer] != 1} {
  error "eco patch: the apb pins are on [llength $apb_layer] layers"
}
set apb_low [tcl::mathfunc::min {*}$apb_centres]
set apb_high [tcl::mathfunc::max {*}$apb_centres]
set pin_pitch 0.144
set corner_avoidance 4.0
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach output $eco_outputs {
  lassign $output port leaf existed
  if {$existed} {
    error "eco patch: output $port changed, and only new outputs are patched"
  }
  set taken {}
  foreach other [$block getBTerms] {
    foreach pin [$other getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] == 0 && [[$box getTechLayer] getName] eq $apb_layer} {
          lappend taken [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  set best {}
  for {set step -200} {$step <= [expr {round(($apb_high - $apb_low) / $pin_pitch) + 200}]} {incr step} {
    set y [expr {$apb_low + $step * $pin_pitch}]
    if {$y < $corner_avoidance || $y > $die_height - $corner_avoidance} {
      continue
    }
    if {[llength [lmap centre $taken {expr {abs($centre - $y) < $pin_pitch - 1e-6 ? 1 : [continue]}}]] > 0} {
      continue
    }
    set distance [expr {max(0.0, $apb_low - $y, $y - $apb_high)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $y]
    }
  }
  if {$best eq {}} {
    error "eco patch: no free track for $port beside the apb pins"
  }
  set y [lindex $best 1]
  set net [leaf_net $leaf]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  place_pin -pin_name $port -layer $apb_layer -location [list [expr {[lindex $apb_size 0] / 2.0}] $y] \
    -pin_size $apb_size -force_to_die_boundary
  puts [format "eco patch: %s on %s at y %.3f um, the apb pins span %.3f to %.3f um" $port $apb_layer $y $apb_low $apb_high]
}

# gates that the changed registers no longer read
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[logic_cell $inst] && ![dict exists $dead_before [$inst getName]] && [unloaded $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    odb::dbInst_destroy $inst
    incr swept
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco patch: [llength $new_cells] cells added, $swept swept"

# As in the release's floorplan, the cells in the fan-in of a pclk register
# go west with the APB's pclk side, and the others east with its lclk side.
# Each starts at the mean of the released cells on its side that it
# connects to, then of the new cells placed so far, then of any cells, and
# only the new cells are legalized. The pins are left out, since the repair buffers a net to
# a far pin.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west [dict create]
set frontier {}
foreach inst [concat $new_cells [dict values $registers]] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [clock_root $clock] eq "pclk"} {
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$term getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [lsearch -exact $new_cells $source] >= 0
            && [$source findITerm CLK] eq "NULL" && ![dict exists $west $source]} {
          dict set west $source 1
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}
puts "eco patch: [dict size $west] new cells on the pclk side"

foreach pass {released new new any} {
  foreach inst $new_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set on_west [dict exists $west $inst]
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net || $net eq $enable_net} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]
            || ($pass eq "released" && [lsearch -exact $new_cells $other_inst] >= 0)} {
          continue
        }
        lassign [$other_inst getLocation] x y
        if {($x < $middle) == $on_west || $pass eq "any"} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {$pass eq "any"} {
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco patch: [$inst getName] has no placed neighbour on its side"
  }
}
legalize

# nets with new cells, and nets whose pins changed, are routed again
proc clear_changed_wires {} {
  global block placed_before pins_before
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
      dict set changed $name [$block findNet $name]
    }
  }
  set cleared 0
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco patch: [dict size $changed] changed nets, $cleared of them lost their wires"
}
clear_changed_wires
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(TOP_DIR)/reports/patch_congestion.rpt

# The repair of the release's ECO on the global route's estimate, with
# every unchanged net and every released cell off the changed nets held,
# so that it buffers and sizes only what the patch made or rewired: the
# new nets run from the APB's west side to its east side, and the new
# output to the west edge.
# Wires are estimated at 1.3 times the kit's R and C a micron, as the
# release's ECO repairs setup, since a routed net came out longer than its
# estimate where the cells stand dense (run top-eco-3).
set scale 1.3
set scene [sta::cmd_scene]
set wire_res [est::wire_signal_resistance $scene]
set wire_cap [est::wire_signal_capacitance $scene]
set_wire_rc -signal -resistance [expr {$wire_res * $scale * 1e-9}] -capacitance [expr {$wire_cap * $scale * 1e9}]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set db_layer [[ord::get_db_tech] findLayer $layer]
  set_layer_rc -layer $layer -resistance [expr {[est::layer_resistance $db_layer $scene] * $scale * 1e-9}] \
    -capacitance [expr {[est::layer_capacitance $db_layer $scene] * $scale * 1e9}]
}
estimate_parasitics -global_routing
set held {}
set free [dict create]
dict for {name terms} [net_pins] {
  set net [$block findNet $name]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  } else {
    foreach term [$net getITerms] {
      dict set free [[$term getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && ![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco patch: [llength $held] released cells and nets held, [dict size $free] cells on changed nets free"
set ::clock_tree_built 1
read_mode_sdc $::env(ECO_SDC)
report_stage_timing "eco patch" $::env(TOP_DIR)/reports/patch_timing.rpt

# The resizer builds a net's tree from its global route, which the guides
# read back need not give for every pin (RSZ-0074), so what it changes is
# estimated from placement, as in the release's ECO.
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100

# repair_timing's clones and resized cells are not checked for slew
repair_design -slew_margin 10 -cap_margin 10
report_stage_timing "eco patch, repaired" $::env(TOP_DIR)/reports/patch_timing.rpt
foreach corner [dict keys $repair_corners] {
  report_checks -scenes $corner -path_delay min_max -group_path_count 1 -digits 1 >> $::env(TOP_DIR)/reports/patch_timing.rpt
}

# what the patch made or rewired, for the repair on the routed wires
set channel [open $::env(TOP_DIR)/1_patch.free w]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    puts $channel [list cell [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    puts $channel [list net [$net getName]]
  }
}
close $channel

foreach object $held {
  $object setDoNotTouch 0
}
legalize
# The strip's blockage served the legalizer alone: the released cells in
# it stand there still, and the fill goes there later.
foreach blockage [lrange [$block getBlockages] $blockages_before end] {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
clear_changed_wires
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(TOP_DIR)/reports/patch_repair_congestion.rpt

global_connect
check_supplies {VDD VSS}
report_design_area
write_db $::env(TOP_DIR)/1_patch.odb
