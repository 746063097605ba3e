# Items are lists {x y iterm}. Each call halves them at the median of x or
# y, alternately, until every part holds at most limit items and, if span
# is given, spans at most span (half the perimeter of its box, in database
# units).
proc split_by_location {items limit {span Inf} {axis 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $extent <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span $next] \
    [split_by_location [lrange $sorted $half end] $limit $span $next]]
}

proc located {terms} {
  set items {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $x $y $term]
  }
  return $items
}

proc clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    set type [[$term getMTerm] getSigType]
    if {[[$term getMTerm] getIoType] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
      lappend loads $term
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Puts a cell's centre on the centroid of the items. The legalizer moves it
# to a free site later.
proc place_at_centroid {inst items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set count [llength $items]
  set master [$inst getMaster]
  set x [expr {$sum_x / $count - [$master getWidth] / 2}]
  set y [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc move_loads {items net} {
  foreach item $items {
    set term [lindex $item 2]
    $term disconnect
    $term connect $net
  }
}

# One buffer for each group, driving the group on a net of its own, its
# input on the net that fed the group.
proc buffer_groups {groups cell input_net name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inputs {}
  set index 0
  foreach group $groups {
    set buffer_name ${name}_$index
    set buffer [odb::dbInst_create $block $master clkbuf_$buffer_name]
    set output [odb::dbNet_create $block $buffer_name]
    $output setSigType CLOCK
    move_loads $group $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $input_net
    place_at_centroid $buffer $group
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# Builds one clock's tree in four stages, so that every register sees the
# same number of cells: root, branches, gates and leaves. A clock gate with
# more registers than a gate stage may drive, or spread wider, is copied,
# each copy taking the registers of one area, and registers without a gate
# get a buffer in the gate stage. Delay cells ahead of the root can bring
# the tree to another clock's insertion.
proc build_clock_tree {clock_net limits cells {delay 0}} {
  set block [ord::get_db_block]
  set clock [$clock_net getName]
  $clock_net setSigType CLOCK
  set span [expr {round([dict get $limits span] * [$block getDbUnitsPerMicron])}]

  # gate stage
  set gated_nets {}
  set registers {}
  set copies 0
  foreach term [clock_loads $clock_net] {
    set inst [$term getInst]
    if {![is_clock_gate $inst]} {
      lappend registers $term
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set groups [split_by_location [located [clock_loads $gated]] [dict get $limits gate] $span]
    place_at_centroid $inst [lindex $groups 0]
    lappend gated_nets $gated
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$index]
      $net setSigType CLOCK
      move_loads $group $net
      [$copy findITerm GCLK] connect $net
      place_at_centroid $copy $group
      lappend gated_nets $net
      incr copies
    }
  }
  if {[llength $registers] > 0} {
    set groups [split_by_location [located $registers] [dict get $limits gate] $span]
    buffer_groups $groups [dict get $cells gate] $clock_net ${clock}_gate
  }
  foreach term [clock_loads $clock_net] {
    set inst [$term getInst]
    if {![is_clock_gate $inst]} {
      lappend gated_nets [[$inst findITerm Y] getNet]
    }
  }

  # leaf stage
  set leaves 0
  foreach net $gated_nets {
    set groups [split_by_location [located [clock_loads $net]] [dict get $limits leaf] $span]
    buffer_groups $groups [dict get $cells leaf] $net [$net getName]_leaf
    incr leaves [llength $groups]
  }

  # branches, then the root
  set loads [clock_loads $clock_net]
  set level 0
  while {[llength $loads] > [dict get $limits branch]} {
    set groups [split_by_location [located $loads] [dict get $limits branch]]
    set loads [buffer_groups $groups [dict get $cells branch] $clock_net ${clock}_branch$level]
    incr level
  }
  buffer_groups [list [located $loads]] [dict get $cells root] $clock_net ${clock}_root

  # delay ahead of the root, to match another clock's insertion
  for {set index 0} {$index < $delay} {incr index} {
    buffer_groups [list [located [clock_loads $clock_net]]] [dict get $cells delay] $clock_net ${clock}_delay$index
  }


  puts [format "clock tree %s: %d gates (%d copies), %d leaves, %d branch levels, %d delay cells" \
    $clock [llength $gated_nets] $copies $leaves $level $delay]
}

# Latest arrival of a rise at the pin for each corner, in ps.
proc rise_arrivals {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $arrivals $corner] || $time > [dict get $arrivals $corner]} {
      dict set arrivals $corner $time
    }
  }
  $paths finish
  return $arrivals
}

# Insertion runs from the clock edge at the port to each register's clock
# pin, through the driver that the SDC puts on the port. Skew is the spread
# of the registers' late arrivals at one corner.
proc report_clock_trees {report} {
  sta::worst_slack_cmd max
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $name] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict for {corner time} [rise_arrivals $pin] {
        dict lappend sinks $corner $time
      }
    }
    dict for {corner times} $sinks {
      set sorted [lsort -real $times]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "clock %s corner %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $name $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
  }
  puts [join $lines \n]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
}
