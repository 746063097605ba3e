# The ECO's route step, sourced by eco.tcl for ECO_STEP=route: the nets
# that the round's repair steps left without wires are routed, and the
# database is filled again.
set source [dict get $sources $step]
set target [dict get $targets $step]
set iterations $::env(ECO_ROUTE_ITERATIONS)
read_top_design SS $::env(TOP_DIR)/$source.odb
set_top_routing
set block [ord::get_db_block]
file mkdir $::env(TOP_DIR)/logs

# The router can stop on an untouched net whose pin lost its access point
# (DRT-1231). Those nets lose their wires too, and the route starts again.
proc route_passes {label} {
  global block iterations reports
  set attempt 1
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/eco_route_drc_$label.rpt \
        -output_maze $::env(TOP_DIR)/logs/eco_route_maze_$label.log \
        -droute_end_iter $iterations \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt >= 3} {
      error "detailed route: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco route: [$net getName] rerouted for $pin"
    }
    incr attempt
  }
  set markers [drt::detailed_route_num_drvs]
  puts "eco route: $markers markers left after the $label passes"
  elapsed "detailed route, $label"
  return $markers
}

# Takes off the wires of every signal net with a pin east of 10 um short of
# the partitions' east edge, so that the east end and its channel mouths
# are routed again from their guides. Clock nets keep their wires, so the
# tree's arrivals stay as the repair timed them.
proc clear_east_wires {} {
  global block
  set partition_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_chan* [$inst getName]]} {
      set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
    }
  }
  if {$partition_east == 0} {
    error "eco route: no partition found"
  }
  set east_from [expr {$partition_east - 10 * [$block getDbUnitsPerMicron]}]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set east 0
    foreach term [$net getITerms] {
      if {[[$term getBBox] xMax] >= $east_from} {
        set east 1
        break
      }
    }
    foreach term [$net getBTerms] {
      if {[[$term getBBox] xMax] >= $east_from} {
        set east 1
        break
      }
    }
    if {$east} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts [format "eco route: wires of %d signal nets east of x %.2f um taken off" \
    $cleared [expr {$east_from / double([$block getDbUnitsPerMicron])}]]
}

# The ECO route of top-route-5 routed only the 768 changed nets, around
# every other net's wires, and stood at 774 markers from its fifth pass on,
# where the south and lane channels open into the east end (x 360 to
# 380 um). With the wires of every east-end signal net taken off as well,
# the same database routed to no marker in eight passes (31 min on 7
# threads), but each such route takes other ways than the wires that the
# repair timed: setup came out 74 ps under the repair's estimate in the
# first round and 62 ps under it in the second (trials on build 6). So a
# round whose repair changed few nets routes them alone first, and takes
# the east end's wires off only if markers are left; one that changed many
# routes the east end again from the start.
set few_changed 500
set unrouted [lmap net [$block getNets] {
  expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}
}]
puts "eco route: [llength $unrouted] nets without wires"
if {[llength $unrouted] == 0} {
  puts "eco route: nothing to route"
} else {
  set markers -1
  if {[llength $unrouted] <= $few_changed} {
    set markers [route_passes changed]
  }
  if {$markers != 0} {
    clear_east_wires
    set markers [route_passes east]
  }

  # top-signoff-3 kept the one short that the ECO route left after its
  # last pass (VDD to u_status/net18395 on M3). The router works on from
  # its own result, so markers that are left get further passes.
  for {set further 1} {$further <= 2 && $markers > 0} {incr further} {
    set markers [route_passes further$further]
  }
}

check_antennas -report_file $reports/eco_antennas.rpt

# fill
set fillers {}
foreach vt $kit_vts {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}

report_design_area
write_db $::env(TOP_DIR)/$target.odb
elapsed "written"
