source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_top/parasitics.tcl
source flow/rpk_top/settings.tcl
source flow/rpk_top/tree_settings.tcl

# A session holds the constraints of one mode, so the ECO repairs one mode
# a step, each step in a session of its own on the database that the step
# before wrote: func_f, func_r, shift, shift_slow, then the detailed route.
# Every database is then timed in each mode at SS and FF by a judge session
# of its own, which fails where the step made a mode worse than its margin
# and writes the setup slack that the next step's hold repair must leave to
# that mode. Extraction rewrites the wires and drops the router's patches,
# so a database is extracted in a separate session, which leaves a SPEF
# file beside it.
#
# The shift_slow step repairs hold in shift at SS alone, with each
# generated clock's source latency set as the sign-off counts it
# (set_shift_source_latency below, which needs one corner loaded). The
# other sessions time the generated clocks from their mux outputs, and in
# top-signoff-5 a port path of the shift mode read +22.2 ps of hold at SS
# in the ECO and -12.7 ps in the sign-off (scan_in[15] to
# u_apb/request_clear[1]).
set step $::env(ECO_STEP)
set modes {func_f func_r shift}
set step_modes [dict create func_f func_f func_r func_r shift shift shift_slow shift slew func_f]
set steps [dict keys $step_modes]
if {$step ni [concat extract judge $steps route]} {
  error "ECO_STEP $step is none of extract, judge, [join $steps {, }] and route"
}
# Two rounds. The first has the four repair steps and a route: it repairs
# the routed database, on the changed nets' estimates. The second has one
# step, slew, and a route: on the first round's extracted wires it repairs
# only the pins that the first round's route left over their slew limit
# (on build 15's first round, 12 pins, from 55 in build 12; below). Both
# rounds run in the flow (flow/rpk_top/rules.mk). A second round of all
# four steps was tried in build 8 of run top-route-6 and left out.
set round_targets {
  1 {func_f 5_3_1_eco_func_f func_r 5_3_2_eco_func_r shift 5_3_3_eco_shift shift_slow 5_3_4_eco_shift_slow route 5_3_eco}
  2 {slew 5_4_1_eco_slew route 5_4_eco}
}
set round_starts {1 5_route 2 5_3_eco}
# steps after which no mode has a repair step of its own to come
set last_steps {slew}
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {![dict exists $round_targets $round]} {
  error "ECO_ROUND $round is none of [join [dict keys $round_targets] {, }]"
}
set targets [dict get $round_targets $round]
set sources [dict create]
set previous [dict get $round_starts $round]
dict for {name target} $targets {
  dict set sources $name $previous
  set previous $target
}
if {$step in [concat $steps route] && ![dict exists $targets $step]} {
  error "ECO_STEP $step is not a step of round $round"
}
# the databases that a repair step wrote, in either round, by the step
set repair_targets [dict create]
dict for {number names} $round_targets {
  dict for {name target} $names {
    if {$name ne "route"} {
      dict set repair_targets $target $name
    }
  }
}
# the corners that a repair step loads; the judges load both
set step_corners [dict create shift_slow {slow SS}]
set session_corners $repair_corners
set mode_sdcs [list func_f $::env(TOP_SDC_F) func_r $::env(TOP_SDC_R) shift $::env(TOP_SDC_SHIFT)]
set reports $::env(TOP_DIR)/reports
file mkdir $reports

set started [clock seconds]
proc elapsed {label} {
  puts [format "eco %s: %s, %.1f min" $::step $label [expr {([clock seconds] - $::started) / 60.0}]]
}

proc extract {spef} {
  global kit_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
}

# A repair step leaves the nets that it changed without wires, and those
# get the global route's estimate until the ECO route. Only the databases
# that a repair step wrote may hold such nets. Reading the SPEF file drops
# every estimate that the session held, so the estimate of all nets comes
# first, for the resizer's later updates, and the nets without wires are
# estimated again one by one after the file.
proc read_wires {source {estimate 0}} {
  set repaired [dict exists $::repair_targets $source]
  if {$repaired || $estimate} {
    estimate_parasitics -global_routing
  }
  set unrouted [read_extracted $::env(TOP_DIR)/$source.spef [dict keys $::session_corners] $repaired]
  foreach driver $unrouted {
    set port [get_ports -quiet $driver]
    if {[llength $port] > 0} {
      set net [get_nets -quiet [[driven_net $driver] getName]]
    } else {
      set net [get_nets -of_objects [get_pins $driver]]
    }
    if {[llength $net] != 1} {
      error "read_wires: no net found for the unrouted driver $driver"
    }
    est::estimate_parasitic_net $net
  }
  return $repaired
}

# The repair estimates each net that it changes from its placement, and
# the judges estimate the nets that the repair left without wires the
# same way, with the kit's wire R and C a micron. On build 10's route
# (run top-route-8) that estimate came out low: the 1,292 nets that the
# ECO left without wires were estimated at 7,757 fF of wire in all and
# routed at 9,445 fF, 1.22 times as much; in u_status 1.36 times, in
# u_read 1.32, in u_release 1.16 and at the top's own level 1.07. The 664
# of them that were routed before the ECO routed at 0.97 of their figure
# from before it, so the route does not get worse; the estimate is low
# where the cells stand dense. The path that binds runs through u_status
# and u_release, so the func_f step, whose setup repair works on those
# paths, takes each estimated wire at 1.3 times the kit's figures,
# resistance and capacitance alike (a wire's length is what the estimate
# misses). Extracted wires are not affected. The other steps and the
# judges keep the kit's figures: with every session scaled (run
# top-eco-3), the top's long nets, which route at 1.07 times their
# estimate, came out as false misses of up to -53.7 ps on u_cpl, and the
# func_f judge moved from -53.7 to -66.7 ps across a func_r step that
# changed 9 cells, which stopped the flow. With the func_f step alone
# scaled, build 10's route came out of the ECO at -1.9 ps at SS on one
# endpoint, against -56.4 ps with no scale (run top-eco-3, build 12).
set eco_estimate_scale 1.3
# The second round's slew step repairs the nets over their slew limit on
# the same scaled estimate, for the same reason.
set eco_scaled_steps {func_f slew}
proc scale_estimates {} {
  if {$::step ni $::eco_scaled_steps} {
    return
  }
  set scale $::eco_estimate_scale
  set corner [sta::cmd_scene]
  set res [est::wire_signal_resistance $corner]
  set cap [est::wire_signal_capacitance $corner]
  if {$res <= 0 || $cap <= 0} {
    error "scale_estimates: no signal wire R and C set ($res, $cap)"
  }
  # the kit's figures are per metre in SI units; set_wire_rc takes
  # kohm and fF a micron
  set_wire_rc -signal -resistance [expr {$res * $scale * 1e-9}] -capacitance [expr {$cap * $scale * 1e9}]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set db_layer [[ord::get_db_tech] findLayer $layer]
    set layer_res [est::layer_resistance $db_layer $corner]
    set layer_cap [est::layer_capacitance $db_layer $corner]
    set_layer_rc -layer $layer -resistance [expr {$layer_res * $scale * 1e-9}] -capacitance [expr {$layer_cap * $scale * 1e9}]
  }
  set new_res [est::wire_signal_resistance $corner]
  set new_cap [est::wire_signal_capacitance $corner]
  if {abs($new_res / ($res * $scale) - 1.0) > 1e-6 || abs($new_cap / ($cap * $scale) - 1.0) > 1e-6} {
    error "scale_estimates: signal wire R and C read back as $new_res and $new_cap, not $scale times $res and $cap"
  }
  puts [format "eco %s: estimated wires at %.2f times the kit's R and C (signal %.4g kohm/um, %.4g fF/um)" \
    $::step $scale [expr {$res * $scale * 1e-9}] [expr {$cap * $scale * 1e9}]]
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_mode_sdc [dict get $::mode_sdcs $mode]
}

# In shift the three generated clocks come from scan_clk through an ICG
# whose enable test_mode holds at 1, and OpenSTA passes no rising edge
# through such a gate ('signoff help closing', asap7): the sessions then
# time each generated clock from its mux output with no source latency,
# while the sign-off counts the path from scan_clk. The two differ where
# the clocks' paths differ: at SS the sign-off has 50.0 ps up to lclk's mux
# output and 100.5 ps up to pclk's, and read -12.7 ps of hold on scan_in[15]
# to u_apb/request_clear[1] (lclk reference, pclk capture), which the
# sessions read as +33.4 ps (top-signoff-5's layout). This sets each
# generated clock's source latency from the arrival at its ICG's clock pin
# and the rising arcs of the ICG and of the mux's OR gate, derated as the
# SDC derates cells. The wires between the two gates (under 0.1 ps) are
# left out. One corner must be loaded.
proc rising_arc_delay {from to} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $from] -to [get_pins $to] -digits 4
  set text [sta::redirect_string_end]
  set rising 0
  foreach line [split $text \n] {
    if {[regexp {^\S+ (\^|v) -> \S+ (\^|v)$} [string trim $line] -> in out]} {
      set rising [expr {$in eq "^" && $out eq "^"}]
    } elseif {$rising && [regexp {^Delay = ([-0-9.]+)$} [string trim $line] -> delay]} {
      return $delay
    }
  }
  error "rising_arc_delay: no rising arc from $from to $to in:\n$text"
}

proc set_shift_source_latency {} {
  foreach clock {lclk mclk pclk} {
    set mux u_clkrst/u_${clock}_mux
    set gate $mux/u_gate_scan
    set or_input {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]]] {
      if {[get_property $pin direction] eq "input"} {
        set or_input [get_full_name $pin]
      }
    }
    if {![string match $mux/u_or/* $or_input]} {
      error "set_shift_source_latency: $gate/GCLK does not reach $mux/u_or ($or_input)"
    }
    set cells [expr {[rising_arc_delay $gate/CLK $gate/GCLK] + [rising_arc_delay $or_input $mux/u_or/Y]}]
    set early [get_property [get_pins $gate/CLK] arrival_min_rise]
    set late [get_property [get_pins $gate/CLK] arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early < 0 || $late < 0} {
      error "set_shift_source_latency: no rising arrival of scan_clk at $gate/CLK ($early, $late)"
    }
    set early [expr {$early + 0.95 * $cells}]
    set late [expr {$late + 1.05 * $cells}]
    set_clock_latency -source -early $early [get_clocks $clock]
    set_clock_latency -source -late $late [get_clocks $clock]
    puts [format "eco %s: %s source latency %.1f ps early, %.1f ps late" $::step $clock $early $late]
  }
}

# Worst slack and total negative slack at each corner, then the endpoints
# and pins that miss over both corners. The fanout count is left out, since
# it crashes the timer where no limit is set.
proc report_eco {label report} {
  report_stage_timing $label $report
  set line [format "%s: %d setup and %d hold endpoints missed; %d pins over their slew limit (worst slack %.1f ps), %d over capacitance" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
    [sta::max_capacitance_violation_count]]
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $states
}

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

# Only new and resized cells move: every other placed cell is locked while
# the legalizer runs.
proc legalize {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
        && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routed nets whose loads are over their slew limit on the extracted wires.
# The resizer, estimating from placement, does not see a net that the
# global route detoured: u_cpl/net20634 ran 301 um, 118 um of it on M2, for
# a 130 um span, and reached its load at 499 ps (build of commit 2a33aa6).
# Such nets lose their wires as well, and the incremental route, which
# counts only the nets that it routes again, takes them the short way.
# That alone did not serve in build 8 (top-signoff-5): 11 loads stayed over
# the limit, the worst u_release/wire20723/A at 421 ps, on nets of about
# 100 um span that the route took on 49 fF and 6.7 kohm between two
# BUFx16f, and the route took them the same way again. So each such load
# also gets a buffer halfway between its driver and itself, which halves
# the wire that either half can take.
proc detoured_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set loads {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != [sta::max_slew_violation_count]} {
    error "detoured_loads: [llength $loads] pins read from the slew report, [sta::max_slew_violation_count] over their limit"
  }
  return $loads
}

proc detoured_nets {loads} {
  set nets [dict create]
  foreach pin $loads {
    set net [get_nets -quiet -of_objects [get_pins_or_ports $pin]]
    if {[llength $net] != 1} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] ne "NULL"} {
      dict set nets [$db_net getName] $db_net
    }
  }
  puts "eco $::step: [llength $loads] pins over their slew limit, [dict size $nets] of their nets routed"
  return [dict values $nets]
}

# the centre of a pin's shapes, of a port's or of a cell's, in um
proc pin_centre {db_net term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# A buffer halfway between the driver and each given load that is a cell's
# input pin more than split_span um away from it. The loads are those over
# their slew limit on the extracted wires, before the repair and after it:
# the repair, estimating from placement, resized the drivers of some of
# them and left them over the limit once routed (5 pins in the trial of run
# top-eco-2, input3351/A at 395 ps the worst, 177 um from its port).
set split_cell BUFx12f_ASAP7_75t_R
set split_span 50.0
proc split_detoured {loads} {
  set split 0
  foreach name $loads {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver {}
    foreach term [$db_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    foreach term [$db_net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set driver $term
      }
    }
    if {$driver eq {}} {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    lassign [pin_centre $db_net $driver] x0 y0
    lassign [pin_centre $db_net $load] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $::split_span} {
      continue
    }
    incr split
    insert_buffer -buffer_cell $::split_cell -load_pins $pin \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -buffer_name eco_${::step}_split -net_name eco_${::step}_split_net
  }
  puts "eco $::step: $split of [llength $loads] loads over their slew limit given a buffer halfway"
}

# Nets of many loads whose route runs as one long chain on the lower
# metals. On the layout of top-signoff-8 the scan enable nets of u_release
# were chains of BUFx24 repeaters with 59 to 89 loads each over spans of
# about 10 by 20 um: wire26128 drove its 62 loads at 35.6 ps and they
# received 345.0 ps at FF (12.5 fF of wire, most of it M2 at 46 ohm a um),
# and u_status/wire19872 drove 65 loads at 35.8 ps that received up to
# 330.1 ps, on the one setup path that missed (arrival_index[8] to
# flag_dup_record, -1.9 ps). The repair's estimate of such a net is a
# Steiner tree and saw neither. 86 nets of more than 24 loads had a load
# over 200 ps on build 11's main route. Each such net, timed on its
# extracted wires before the repair, gets its loads split into groups of
# at most fanout_split_group by halving the set along the longer side of
# its extent, and a buffer at the centre of each group drives that group;
# the repair that follows sizes the buffers and the driver.
set fanout_split_steps {func_f}
set fanout_split_loads 24
set fanout_split_slew 200.0
set fanout_split_group 16
set fanout_split_cell BUFx6f_ASAP7_75t_R
proc group_loads {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [group_loads [lrange $sorted $half end] $limit]
}
proc split_fanout {} {
  if {$::step ni $::fanout_split_steps} {
    return
  }
  set chosen {}
  foreach net [get_nets -hierarchical *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] <= $::fanout_split_loads} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1 || [llength [get_property $drivers clocks]] > 0} {
      continue
    }
    set worst 0.0
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {![string is double -strict $slew]} {
        error "split_fanout: no slew at [get_full_name $load]"
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $::fanout_split_slew} {
      lappend chosen [list $net $loads $worst]
    }
  }
  set buffers 0
  foreach entry $chosen {
    lassign $entry net loads worst
    set db_net [sta::sta_to_db_net $net]
    set items [lmap load $loads {
      concat [list $load] [pin_centre $db_net [sta::sta_to_db_pin $load]]
    }]
    set groups [group_loads $items $::fanout_split_group]
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      insert_buffer -buffer_cell $::fanout_split_cell -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $x $y] -buffer_name eco_${::step}_fanout -net_name eco_${::step}_fanout_net
      incr buffers
    }
    puts [format "eco %s: %s, %d loads, worst %.1f ps, split in %d groups" $::step [get_full_name $net] \
      [llength $loads] $worst [llength $groups]]
  }
  puts "eco $::step: [llength $chosen] nets of more than $::fanout_split_loads loads with a load over $::fanout_split_slew ps split, $buffers buffers"
}

# Nets with a new, resized or moved cell on them, and nets whose pins
# changed, lose their wires, so that the router connects them again. The
# resizer already drops the wires of the nets that it edits.
proc clear_changed_wires {states pins {extra {}}} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net $extra {
    dict set changed [$net getName] $net
  }
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} {
      continue
    }
    incr cells
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name terms} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $terms} {
      dict set changed $name [$block findNet $name]
    }
  }
  set cleared 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco $::step: $cells cells new, resized or moved; wires of $cleared of [dict size $changed] changed nets removed"
}

# Setup keeps more margin than in the tree's repair, because the router
# can take a changed net another way than the global route's estimate and
# cost a path tens of ps. Hold keeps less, since every unchanged net is
# extracted. Once routed, the judge holds each mode to the sign-off's
# margin of zero, and a change of less than 1 ps counts as none.
set eco_setup_margin 30
set eco_hold_margin 5
# The hold repair aims higher than the judge's margin: the partition's
# views read hold 10.3 ps better than flat timing on the macro write pins
# (top +6.1 ps, flat -4.2 ps at FF), since they carry no OCV of the
# partition's own tree (top-signoff-5). The AXI inputs differ by more
# (+23.2 ps at the top against -0.9 ps flat, top-signoff-6) for another
# reason, the hold budget's reference: the top's SDC counts from the
# partition's pin plus 110 ps, the flat check from the copy's mean
# register arrival. The tree's repair aims at 18 ps
# (flow/rpk_top/tree_settings.tcl); here 15 ps is enough on extracted wires.
set eco_hold_target 15
# The AXI inputs of the partitions aim higher again. On the layout of
# top-signoff-8 the top read ch1_rdata[54] to u_chan1/axi_rdata[54] at
# +22.6 ps of hold at FF, and flat timing read the same path at -1.6 ps
# into u_chan1's register g_r_slot[0].data[54] (every channel's rdata[54]
# between -0.7 and -1.6 ps): the top counts the port's hold budget from
# the partition's clock pin and its view, the flat check from the copy's
# registers (top-signoff-6 gave 24.1 ps of difference, top-signoff-8
# 24.2). The partition pins that the AXI ports drive therefore aim 15 ps
# higher, at 30 ps, which leaves flat timing about 6 ps at the worst. A
# delay cell ahead of such a pin delays the flat path by the same amount.
set eco_axi_hold_pins {^u_chan[0-7]/axi_}
set eco_axi_hold_target 30
proc hold_target {name} {
  expr {[regexp $::eco_axi_hold_pins $name] ? $::eco_axi_hold_target : $::eco_hold_target}
}
set judge_tolerance 1.0

# The setup repair aims at the margin in both rounds. Its estimate of the
# nets that it changes came out 62 to 74 ps over the routed figure in three
# routes of build 6's first and second rounds (func_f at SS: +29.1 against
# -44.7 and -46.1 ps, +32.3 against -29.6 and -39.7 ps), mostly on long
# u_status nets whose end cells were resized and whose detoured wires the
# placement estimate leaves out. A second round aimed at 100 ps instead
# worked on 689 endpoints in place of 105, changed 1,278 cells in place of
# 128 and ended at +22.3 ps on the estimate, in place of +32.3 (trial of
# run top-eco-1), so both rounds aim at the margin.
set eco_setup_target [dict get {1 30 2 30} $round]

# The judge lists every endpoint with less setup slack than this at SS or
# FF. An endpoint that a mode does not list has at least this much there.
set budget_limit 500

# Worst slack in ps by corner and side, and the endpoints' setup slack,
# from a judge session.
proc write_slack {file worst endpoints} {
  set channel [open $file w]
  dict for {corner sides} $worst {
    dict for {side slack} $sides {
      puts $channel [list worst $corner $side [format %.1f $slack]]
    }
  }
  dict for {name slack} $endpoints {
    puts $channel [list endpoint $name [format %.1f $slack]]
  }
  close $channel
}

proc read_slack {source mode} {
  set file $::env(TOP_DIR)/$source.$mode.slack
  if {![file readable $file]} {
    error "no judgement of $source in $mode ($file)"
  }
  set channel [open $file]
  set slack [dict create worst {} endpoints {}]
  foreach line [split [read -nonewline $channel] \n] {
    if {[lindex $line 0] eq "worst"} {
      lassign $line - corner side value
      dict set slack worst $corner $side $value
    } else {
      lassign $line - name value
      dict set slack endpoints $name $value
    }
  }
  close $channel
  return $slack
}

# Endpoints short of their hold target in either corner, with their
# slack, in ps.
proc hold_misses {} {
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -scenes [dict keys $::session_corners] \
                  -slack_max [expr {max($::eco_hold_target, $::eco_axi_hold_target)}] \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack >= [hold_target $name]} {
      continue
    }
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
    }
  }
  return $misses
}

# setup slack at a pin in ps, at most the budget limit, which an
# unconstrained pin also gets
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] ? min($slack, $::budget_limit) : $::budget_limit}
}

# Each round puts one delay cell ahead of every endpoint still short of
# hold, provided that the whole fix fits in the setup slack of this mode
# and in the endpoint's budget from the other modes (ps, by pin name), each
# less the setup margin. A delay cell that drives the endpoint's pin alone
# delays only the paths to that endpoint, and at SS it costs the same in
# every mode, so the setup that this mode loses is charged to the other
# modes' budgets too. The cost is
# projected from what the endpoint's cells took so far, or three times the
# hold that is missing before the first cell. An endpoint that cannot close
# gets no cell. insert_buffer is given both names, since it crashes without
# them, and the two differ, because the SPEF reader takes a net's nodes
# for pins of a cell of the same name.
proc mend_hold {budgets} {
  set cell BUFx2_ASAP7_75t_R
  set first [dict create]
  set spent [dict create]
  set dropped [dict create]
  set added 0
  for {set round 1} {$round <= 12} {incr round} {
    set chosen [dict create]
    dict for {name slack} [hold_misses] {
      if {[dict exists $dropped $name]} {
        continue
      }
      if {![dict exists $first $name]} {
        dict set first $name $slack
        dict set spent $name 0.0
      }
      set gained [expr {$slack - [dict get $first $name]}]
      set ratio 3.0
      if {$gained > 1.0} {
        set ratio [expr {max(1.0, [dict get $spent $name] / $gained)}]
      }
      set cost [expr {([hold_target $name] - $slack) * $ratio}]
      set pin [get_pins_or_ports $name]
      set budget $::budget_limit
      if {[dict exists $budgets $name]} {
        set budget [dict get $budgets $name]
      }
      set room [expr {min([setup_slack $pin], $budget - [dict get $spent $name]) - $::eco_setup_margin}]
      if {$room < $cost} {
        dict set dropped $name $slack
        continue
      }
      dict set chosen $name [setup_slack $pin]
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name setup} $chosen {
      insert_buffer -buffer_cell $cell -load_pins [get_pins_or_ports $name] \
        -buffer_name eco_${::step}_hold -net_name eco_${::step}_hold_net
      incr added
    }
    dict for {name setup} $chosen {
      dict set spent $name [expr {[dict get $spent $name] + $setup - [setup_slack [get_pins_or_ports $name]]}]
    }
    puts "eco $::step: hold round $round, [dict size $chosen] endpoints, $added delay cells in all"
  }
  set left [hold_misses]
  puts "eco $::step: [dict size $left] endpoints still short of hold, [dict size $dropped] of them for want of setup slack"
}

if {$step in $steps} {
  set source [dict get $sources $step]
  set target [dict get $targets $step]
  set mode [dict get $step_modes $step]
  if {[dict exists $step_corners $step]} {
    set session_corners [dict get $step_corners $step]
  }
  read_top_corners $session_corners
  read_db $::env(TOP_DIR)/$source.odb
  set_kit_rules
  scale_estimates
  set_top_routing

  # The fill goes now and comes back after the detailed route. The
  # legalizer runs once on the unchanged placement, since insert_buffer
  # crashes in it (SIGFPE) until it is set up.
  remove_fillers
  set states [cell_states]
  set pins [net_pins]
  legalize $states
  elapsed "loaded $source"

  read_wires $source 1
  read_mode $mode
  if {$step eq "shift_slow"} {
    set_shift_source_latency
  }
  report_eco "$step before" $reports/eco_${step}_before.rpt
  elapsed "parasitics read"

  # the least setup slack of each endpoint over the other modes
  set budgets [dict create]
  foreach other $modes {
    if {$other eq $mode} {
      continue
    }
    dict for {name slack} [dict get [read_slack $source $other] endpoints] {
      if {![dict exists $budgets $name] || $slack < [dict get $budgets $name]} {
        dict set budgets $name $slack
      }
    }
  }
  puts "eco $step: setup budgets of [dict size $budgets] endpoints from the other modes"

  # Slew is repaired in every mode, since the scan enable nets are held
  # constant in the functional modes and left alone there. Hold is repaired
  # by delay cells at the endpoints only, because repair_timing's buffers
  # can go on any net of a path and slow endpoints of other modes that this
  # session does not time.
  # The resizer builds a net's tree from its global route, and a route that
  # this session reads back from the database's guides need not reach
  # every pin: the func_f step of the build of commit 2a33aa6 stopped on
  # RSZ-0074 at u_mem_order/net17908, a net that the global route stage's
  # repair made. The nets that the repair changes are therefore estimated
  # from their placement until the ECO route; the others keep the
  # extracted wires.
  est::set_parasitics_src placement
  global_route -start_incremental
  set detoured {}
  if {$step eq $mode} {
    set extracted_loads [detoured_loads]
    split_fanout
    elapsed "fanout split"
    repair_design -slew_margin 10 -cap_margin 10
    elapsed "repair_design"
    repair_timing -setup -setup_margin $eco_setup_target -repair_tns 100
    elapsed "setup repair"
    # repair_timing's clones and resized cells are not checked for slew:
    # on top-signoff-8, clone25927, an OR4x1 that it made, drove 10 loads
    # over 74 um, and they received 339.7 ps at SS. The slew repair runs
    # again on what the setup repair left.
    repair_design -slew_margin 10 -cap_margin 10
    elapsed "repair_design after the setup repair"
  }
  # The second round's slew step repairs the pins over their limit on the
  # extracted wires, and those within ECO_SLEW_MARGIN percent of it, on the
  # scaled estimate; it repairs no timing. The margin comes from the flow
  # (flow/rpk_top/rules.mk), so that it can change without the first
  # round's steps. On build 15's first round 12 pins were over the limit:
  # u_status/_15119_/A2 and nine other loads of clone26293, an OR4x1 that
  # repair_timing made, on 10 loads over 74 um and 27.7 fF of routed wire
  # (357.5 ps), whose estimate the repair after repair_timing had under
  # its limit; input3334/A behind the wire of the port ord_tag[0] (391.6
  # ps); and u_cpl/wire20607/A, 92 um from its driver, the partition
  # output u_chan5/cpl_id[1] (321.3 ps). With no margin these were
  # repaired and routed, and u_status/_13677_/A, left at 319.2 ps, came
  # out of the second route at 322.2 ps beside a changed net.
  if {$step eq "slew"} {
    if {![info exists ::env(ECO_SLEW_MARGIN)] || ![string is double -strict $::env(ECO_SLEW_MARGIN)]} {
      error "the slew step needs ECO_SLEW_MARGIN, a margin in percent"
    }
    set extracted_loads [detoured_loads]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    elapsed "repair_design"
  } else {
    mend_hold $budgets
    elapsed "hold repair"
  }
  if {$step eq $mode || $step eq "slew"} {
    set loads [detoured_loads]
    foreach pin $extracted_loads {
      if {[llength [get_pins -quiet $pin]] == 1} {
        lappend loads $pin
      }
    }
    set loads [lsort -unique $loads]
    set detoured [detoured_nets $loads]
    split_detoured $loads
  }

  legalize $states
  check_placement -verbose
  clear_changed_wires $states $pins $detoured

  # The incremental route of a session that did not route globally counts
  # only the nets that it routes again, so a few overflows can show that
  # the detailed router then resolves.
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/eco_${step}_congestion.rpt
  elapsed "legalized and routed globally"

  global_connect
  check_supplies {VDD VSS}
  report_eco "$step repaired" $reports/eco_${step}_repaired.rpt

  report_design_area
  write_db $::env(TOP_DIR)/$target.odb
  elapsed "written"
}

# the route step, in a file of its own so that its changes leave the
# repair steps' results standing
if {$step eq "route"} {
  source flow/rpk_top/eco_route.tcl
}

if {$step eq "extract"} {
  set source $::env(ECO_SOURCE)
  read_top_lefs
  read_db $::env(TOP_DIR)/$source.odb
  extract $::env(TOP_DIR)/$source.spef
  elapsed "extracted $source"
}

# Each mode is judged in a session of its own against the database before
# the step. A figure fails where it ends below its margin and more than the
# tolerance below its figure from before, except in a mode whose own repair
# step is still to come.
if {$step eq "judge"} {
  set source $::env(ECO_SOURCE)
  set mode $::env(MODE)
  set report $reports/eco_${source}_$mode.rpt
  read_top_corners $repair_corners
  read_db $::env(TOP_DIR)/$source.odb
  set_kit_rules
  scale_estimates
  set_top_routing
  set repaired [read_wires $source]
  read_mode $mode
  report_eco "$mode $source" $report
  elapsed "timed"

  set worst [dict create]
  foreach corner [dict keys $repair_corners] {
    set scene [sta::find_scene $corner]
    dict set worst $corner setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set worst $corner hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -scenes [dict keys $repair_corners] -slack_max $budget_limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
      dict set endpoints $name $slack
    }
  }
  write_slack $::env(TOP_DIR)/$source.$mode.slack $worst $endpoints
  puts "eco judge: setup slack of [dict size $endpoints] endpoints under $budget_limit ps written"

  if {[info exists ::env(ECO_BEFORE)]} {
    set before [dict get [read_slack $::env(ECO_BEFORE) $mode] worst]
    set made_by route
    if {[dict exists $repair_targets $source]} {
      set made_by [dict get $step_modes [dict get $repair_targets $source]]
    }
    set own_step_later [expr {$made_by in $modes && [lsearch $modes $mode] > [lsearch $modes $made_by]}]
    if {[dict exists $repair_targets $source] && [dict get $repair_targets $source] in $last_steps} {
      set own_step_later 0
    }
    set margins {setup 0.0 hold 0.0}
    if {$repaired} {
      set margins [list setup $eco_setup_margin hold $eco_hold_margin]
    }
    set lines {}
    set worse {}
    dict for {corner sides} $worst {
      dict for {side slack} $sides {
        set old [dict get $before $corner $side]
        set margin [dict get $margins $side]
        set verdict met
        if {$slack < $margin} {
          set verdict "not worse"
          if {$slack < $old - $judge_tolerance} {
            if {$own_step_later} {
              set verdict "worse, left to the $mode step"
            } else {
              set verdict worse
              lappend worse "$corner $side"
            }
          }
        }
        lappend lines [format "%s %s against %s, corner %s %s: %.1f ps before, %.1f ps after, margin %.1f ps, %s" \
          $mode $source $::env(ECO_BEFORE) $corner $side $old $slack $margin $verdict]
      }
    }
    puts [join $lines \n]
    set file [open $report a]
    puts $file [join $lines \n]
    close $file
    if {[llength $worse] > 0} {
      error "the step that wrote $source made $mode worse than its margin: [join $worse {, }]"
    }
  }

  foreach corner [dict keys $repair_corners] {
    report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -violators >> $report
  elapsed "judged"
}
