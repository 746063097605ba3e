source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

read_top_design SS $::env(TOP_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own rows, fed from M7
# M7 carries few signals, so its straps are dense (every 5.4 um), which
# takes the drop along M7 between the feed points down. M6 stays at 10.8 um,
# because the macro band's data buses run east on it: straps every 4.32 um
# there cost 29 rounds of overflow repair in global routing, 10% more wire,
# and 375 ps of setup before repair.
# A 28 um macro is crossed by two or three M6 pairs at that pitch, depending
# on where the pattern starts, and its M5-M6 vias take the largest share of its
# drop. The 5.72 um offset puts three pairs inside both macro rows and the
# order macro, and keeps every M6 strap clear of the ends of the partitions'
# M5 pins, where a strap half over a pin loses its vias.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.72
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut spacing between M6 and M7 breaks the V6 rule, so the cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories: supply pins on M4 under M5 straps
# Straps 0.216 um wide take four V5 cuts at each M6 crossing where 0.12 um
# straps take two. Four pairs at 1.8 um fit between the 1.08 um halos, since
# the halo of the macro abutting on the other side removes any strap inside it.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memory -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 1.34
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

# partitions: their M5 straps meet the top's M6
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rpk_chan
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# four straps by three M6 pairs over every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
foreach name {VDD VSS} {
  set vias [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach inst $macros {
        set bbox [$inst getBBox]
        if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
          dict incr vias [$inst getName]
          break
        }
      }
    }
  }
  foreach inst $macros {
    set count [expr {[dict exists $vias [$inst getName]] ? [dict get $vias [$inst getName]] : 0}]
    if {$count < 12} {
      utl::error FLW 20 "[$inst getName] has $count M5-M6 vias on $name, where four straps by three M6 pairs give 12"
    }
  }
}

# rows along a partition edge
# The row next to a partition's top or bottom edge has its VSS rail on that
# edge, half inside the partition's obstruction, so no via reaches it there and
# it is fed only from the 4.3 um gaps between partitions. A cell on that row
# read 7.4% of drop in top-signoff-2, so the row on the macro band's side is
# blocked over the partition's width and its taps are removed. The strips on
# the die's side hold only the port buffers, and blocked there they left
# global placement no room (GPL-0301).
set row_height [expr {round($kit_row_height * [$block getDbUnitsPerMicron])}]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set blocked_taps 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rpk_chan"} {
    continue
  }
  set bbox [$partition getBBox]
  if {[$bbox yMin] > $die_middle} {
    set rows [list [expr {[$bbox yMin] - $row_height}] [$bbox yMin]]
  } else {
    set rows [list [$bbox yMax] [expr {[$bbox yMax] + $row_height}]]
  }
  foreach {y0 y1} $rows {
    odb::dbBlockage_create $block [$bbox xMin] $y0 [$bbox xMax] $y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" &&
          [$box xMin] < [$bbox xMax] && [$box xMax] > [$bbox xMin] && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr blocked_taps
      }
    }
  }
}
puts "rows along partition edges: [llength [$block getBlockages]] blockages, $blocked_taps taps removed"

write_db $::env(TOP_DIR)/2_2_grid.odb
