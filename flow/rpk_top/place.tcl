source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/settings.tcl

read_top_design SS $::env(TOP_DIR)/2_floorplan.odb
read_mode_sdc $::env(TOP_SDC_F)
set_top_routing
set block [ord::get_db_block]

# port buffers; those of the axi ports fill the strips between the die edge and the partitions
remove_buffers
buffer_ports -buffer_cell $kit_port_buffer

proc outline {names} {
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set core [$block getCoreArea]
lassign [outline {u_chan0 u_chan1 u_chan2 u_chan3}] north_x0 north_y0 north_x1 north_y1
lassign [outline {u_chan4 u_chan5 u_chan6 u_chan7}] south_x0 south_y0 south_x1 south_y1
set strips [dict create \
  north [list $north_x0 $north_y1 $north_x1 [$core yMax]] \
  south [list $south_x0 [$core yMin] $south_x1 $south_y0]]
dict for {side box} $strips {
  set region [odb::dbRegion_create $block ${side}_strip]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  odb::dbGroup_create $region ${side}_strip
}
foreach bterm [$block getBTerms] {
  if {![regexp {^ch([0-7])_} [$bterm getName] -> n]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      [$block findGroup [expr {$n < 4 ? "north_strip" : "south_strip"}]] addInst $inst
    }
  }
}
join_fences

# global placement, pins moved to their cells, then placement with timing
global_placement -skip_io -density 0.75
constrain_pin_edges
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 -corner_avoidance 4.0
global_placement -timing_driven -density 0.75

# repair; new buffers join their fences before legalization
estimate_parasitics -placement
repair_design
join_fences
repair_timing -setup -skip_last_gasp
join_fences

# The detailed placer fails on cells well inside a fence that ends on the core edge
# (DPL-0017) and on loose buffers that timing repair left inside a fence (DPL-0036), so the
# fences guide global placement only and are taken off before legalization, which moves
# cells half a micron on average. Their areas are kept for the report.
set areas [dict create]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  dict set areas [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# cells and utilization by area; a block inside an area takes its share out of it
set dbu [$block getDbUnitsPerMicron]
set placed [design_cells]
dict for {name box} $areas {
  lassign $box x0 y0 x1 y1
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set other [$inst getBBox]
      set dx [expr {min($x1, [$other xMax]) - max($x0, [$other xMin])}]
      set dy [expr {min($y1, [$other yMax]) - max($y0, [$other yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
  }
  set cells {}
  foreach inst $placed {
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend cells $inst
    }
  }
  puts [format "area %-12s %6d cells %8.1f um2, %5.1f%% of %8.1f um2" $name [llength $cells] \
    [cell_area $cells] [expr {100.0 * [cell_area $cells] * $dbu * $dbu / $free}] [expr {$free / $dbu / $dbu}]]
}
set slvt [lmap inst $placed {expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]}}]
puts [format "all cells %d, %.1f um2, slvt %d (%.1f%%)" [llength $placed] [cell_area $placed] \
  [llength $slvt] [expr {100.0 * [llength $slvt] / [llength $placed]}]]

estimate_parasitics -placement
report_design_area
write_db $::env(TOP_DIR)/3_place.odb
