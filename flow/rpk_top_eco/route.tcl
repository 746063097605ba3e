source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

read_top_design SS $::env(TOP_DIR)/$::env(ECO_SOURCE).odb
set_top_routing
set block [ord::get_db_block]
set reports $::env(TOP_DIR)/reports
set iterations $::env(ECO_ROUTE_ITERATIONS)

# The router can stop on an untouched net whose pin lost its access point
# (DRT-1231); such a net loses its wires too, and the route starts again.
proc route_changed {label} {
  global block iterations reports
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/route_drc_$::env(ECO_TARGET)_$label.rpt -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set markers [drt::detailed_route_num_drvs]
      puts "eco route: $markers markers after the $label route"
      return $markers
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "detailed route: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco route: [$net getName] routed again for $pin"
    }
  }
  error "detailed route: DRT-1231 after three attempts"
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets without wires"

# Markers that one router session leaves can clear in the next: the
# markers of the first round's route went in the second round's (run
# eco-5), so a database that came with markers is routed again even with
# no net left without wires.
set source_markers 0
if {$::env(ECO_MARKERS_FROM) ne ""} {
  set source_report $reports/route_markers_$::env(ECO_MARKERS_FROM).txt
  set channel [open $source_report]
  set source_markers [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $source_markers]} {
    error "eco route: $source_report holds no marker count"
  }
}
set markers 0
if {$unrouted > 0 || $source_markers > 0} {
  set markers [route_changed changed]
}
# A route that ends with markers still writes its database, so that the
# stages after it and the sign-off run on it; the sign-off's routing and
# DRC checks then fail on the markers, which the marker report lists.
set channel [open $reports/route_markers_$::env(ECO_TARGET).txt w]
puts $channel $markers
close $channel
if {$markers > 0} {
  puts "eco route: $markers markers left, listed in route_drc_$::env(ECO_TARGET)_changed.rpt"
}

# antennas, which the kit's technology file does not rule
check_antennas -report_file $reports/route_antennas_$::env(ECO_TARGET).rpt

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
write_db $::env(TOP_DIR)/$::env(ECO_TARGET).odb
