source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/parasitics.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl

# The second round, on the routed change's own extraction, as the release's
# ECO repairs slew on its first round's wires: slew and capacitance, setup
# and hold, and only the cells and nets that the patch made or rewired may
# change. A slew repair after the hold repair stopped on RSZ-0074 on a new
# hold buffer's net on a trial database (run eco-trial-1), so there is none.
read_top_corners $repair_corners
read_db $::env(TOP_DIR)/2_route.odb
set_kit_rules
set_top_routing
set block [ord::get_db_block]
remove_fillers

set free [dict create]
set channel [open $::env(TOP_DIR)/1_patch.free]
foreach line [split [read -nonewline $channel] \n] {
  dict set free $line 1
}
close $channel
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [[$inst getMaster] getName]
}
# Every cell of the first round's database stays where it stands, resized
# or not, so the legalizer moves this round's new cells alone: the frozen
# check holds the released placement, and in run eco-6 a released cell
# that this round sized up was moved by four sites.
proc legalize {} {
  global placed_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# The extracted wires of every net, over an estimate from placement for
# the nets that the repair changes: the guides of a routed net need not
# reach every pin, and a tree built from them stops the resizer (RSZ-0074).
estimate_parasitics -placement
read_extracted $::env(TOP_DIR)/2_route.spef [dict keys $repair_corners]
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free [list cell [$inst getName]]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $free [list net [$net getName]]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco repair: [llength $held] cells and nets held"

set ::clock_tree_built 1
read_mode_sdc $::env(ECO_SDC)
set report $::env(TOP_DIR)/reports/repair_timing.rpt
report_stage_timing "eco repair, routed" $report
report_check_types -max_slew -max_capacitance -violators >> $report
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# A held net whose guides miss some of its pins stops the setup repair
# (RSZ-0074); the judges then show what is left.
proc repair_setup {} {
  if {[catch {repair_timing -setup -setup_margin 0} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco repair: setup repair stopped: $message"
  }
}

# A cell that the repair sized up must still fit at its origin beside the
# first round's cells around it; one that does not gets its own footprint
# back, at the fastest threshold, and is held, and the setup repair runs
# again.
proc released_misfits {} {
  global block placed_before
  set dbu [$block getDefUnits]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      dict lappend bins $i,[expr {[$box yMin] / $bin}] $inst
    }
    if {[dict get $placed_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set misfits {}
  foreach inst $resized {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
    foreach i [list [expr {[$box xMin] / $bin - 1}] [expr {[$box xMin] / $bin}] [expr {[$box xMin] / $bin + 1}]] {
      set cell_key $i,[expr {[$box yMin] / $bin}]
      if {![dict exists $bins $cell_key]} {
        continue
      }
      foreach other [dict get $bins $cell_key] {
        set b [$other getBBox]
        if {$other ne $inst && [$b xMin] < [$box xMax] && [$b xMax] > [$box xMin]
            && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
          lappend misfits $inst
          break
        }
      }
      if {[lsearch -exact $misfits $inst] >= 0} {
        break
      }
    }
  }
  return [lsort -unique $misfits]
}

repair_setup
for {set round 1} {$round <= 3} {incr round} {
  set misfits [released_misfits]
  if {[llength $misfits] == 0} {
    break
  }
  set db [ord::get_db]
  foreach inst $misfits {
    # its own footprint at the fastest threshold, which the kit keeps alike
    set master [$db findMaster [dict get $placed_before [$inst getName]]]
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_SL fastest
    if {[$db findMaster $fastest] ne "NULL" && [[$db findMaster $fastest] getWidth] == [$master getWidth]} {
      set master [$db findMaster $fastest]
    }
    puts "eco repair: [$inst getName] does not fit at its origin as [[$inst getMaster] getName]; [$master getName], held"
    $inst swapMaster $master
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_setup
}
if {[llength [released_misfits]] > 0} {
  error "eco repair: resized cells still do not fit at their origins: [lmap inst [released_misfits] {$inst getName}]"
}
repair_timing -hold -hold_margin 5
report_stage_timing "eco repair, repaired" $report
foreach object $held {
  $object setDoNotTouch 0
}
legalize
check_placement -verbose

# nets with new or resized cells lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "eco repair: wires of $changed nets removed"
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(TOP_DIR)/reports/repair_congestion.rpt

global_connect
check_supplies {VDD VSS}
report_design_area
write_db $::env(TOP_DIR)/3_repair.odb
