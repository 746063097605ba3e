source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/rpk_chan/settings.tcl

# targets of the specification for the partition
set final_utilization 0.58
set utilization_tolerance 0.03
set lowest_layer M2
set highest_layer M5
set outer_pins {axi_*}
set slvt_share 0.25

set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

read_kit_lefs
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set row_height [expr {round($kit_row_height * $dbu)}]
set rows [expr {[$die dy] / $row_height}]
judge outline_rows [expr {[$die dy] % $row_height == 0 && $rows % 2 == 0}] \
  "die height [microns [$die dy]] um is $rows rows"
set core_rows [llength [$block getRows]]
judge core_rows [expr {$core_rows % 2 == 0}] "$core_rows core rows"

# utilization
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  }
}
set area [expr {[cell_area [design_cells]] + [cell_area $taps]}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed [expr {$area / $core_area}]
set expected [expr {$final_utilization / (1 + $tree_growth)}]
judge utilization [expr {abs($placed - $expected) <= $utilization_tolerance}] \
  [format "placed %.1f%%, expected %.1f%% for %.0f%% after the tree" \
    [expr {100 * $placed}] [expr {100 * $expected}] [expr {100 * $final_utilization}]]
judge utilization_setting [expr {$target_utilization == $final_utilization}] \
  [format "flow aims at %.0f%%" [expr {100 * $target_utilization}]]

# keep-outs of the die margin and the corners
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
judge cells_placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
judge cells_in_core [expr {$outside == 0}] "$outside cells outside the core"

set corner_keepout [expr {round(2.0 * $dbu)}]
set at_corners {}
set sides {}
set off_side {}
set layers_used {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set layers_used [[$shape getTechLayer] getName] 1
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side none
  }
  set want south
  foreach pattern $outer_pins {
    if {[string match $pattern $name]} {
      set want north
    }
  }
  if {$side ne $want} {
    lappend off_side "$name ($side, not $want)"
  }
  if {[$box xMin] - [$die xMin] < $corner_keepout || [$die xMax] - [$box xMax] < $corner_keepout} {
    lappend at_corners $name
  }
}
judge pin_sides [expr {[llength $off_side] == 0}] \
  "[llength $off_side] pins off their edge [lrange $off_side 0 4]"
judge pin_corners [expr {[llength $at_corners] == 0}] \
  "[llength $at_corners] pins within 2 um of a corner [lrange $at_corners 0 4]"

# routing layers
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

set lowest [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      dict set layers_used [shape_layer $shape] 1
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      dict set layers_used [shape_layer $shape] 1
    }
  }
}
set above {}
foreach name [dict keys $layers_used] {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
    lappend above $name
  }
}
judge layers_in_database [expr {[llength $above] == 0}] \
  "layers used: [lsort [dict keys $layers_used]]"
judge layers_in_settings \
  [expr {$min_routing_layer eq $lowest_layer && $max_routing_layer eq $highest_layer}] \
  "flow routes $min_routing_layer to $max_routing_layer"

# scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
judge scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] others [lrange $plain 0 4]"

# Loads of a net through buffers: scan inputs and output ports.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $loads
}

proc enable_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 100} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
    incr seen
  }
  return ""
}

set enable_wrong 0
foreach inst $scan_flops {
  if {[enable_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
    incr enable_wrong
  }
}
judge scan_enable [expr {$enable_wrong == 0}] "$enable_wrong scan flops not enabled by $scan_enable"

set chained 0
foreach port_in $scan_in port_out $scan_out {
  set net [[$block findBTerm $port_in] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  judge chain_$port_in [expr {$end eq $port_out && [dict size $clocks] == 1}] \
    "$length flops on [dict keys $clocks], ends at $end"
}
judge chains_complete [expr {$chained == [llength $scan_flops]}] \
  "$chained of [llength $scan_flops] scan flops on chains"

# vt mix
set slvt 0
set cells [design_cells]
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / [llength $cells]}]
judge slvt_share [expr {$share <= $slvt_share}] [format "%.1f%% of %d cells" [expr {100 * $share}] [llength $cells]]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
