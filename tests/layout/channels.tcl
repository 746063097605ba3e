source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

set limit $::env(CHANNEL_LIMIT_UM)

read_top_lefs
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(CHECK_DB) holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]

proc box_of {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  lmap {get pick} {xMin min yMin min xMax max yMax max} {
    tcl::mathfunc::$pick {*}[lmap box $boxes {$box $get}]
  }
}

# Width of the channel between two boxes that face each other across one
# axis, in um. Boxes that overlap or only meet at a corner have no channel.
proc channel {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$dx > 0 && $dy < 0} {
    return [expr {double($dx) / $::dbu}]
  } elseif {$dy > 0 && $dx < 0} {
    return [expr {double($dy) / $::dbu}]
  } elseif {$dx <= 0 && $dy <= 0} {
    return "the blocks overlap"
  }
  return "the blocks do not face each other"
}

set failed 0
proc judge {name width} {
  global failed limit
  if {[string is double -strict $width]} {
    set ok [expr {$width <= $limit + 1e-6}]
    set text [format "%.2f um (at most %.2f)" $width $limit]
  } else {
    set ok 0
    set text "no channel, $width"
  }
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? "pass" : "FAIL"}] channel $name: $text"
}

# Boxes whose y ranges overlap form one row, listed west to east.
proc rows_of {names boxes} {
  set order [lsort -integer -index 1 [lmap name $names {list $name [lindex [dict get $boxes $name] 1]}]]
  set rows {}
  set row {}
  set top ""
  foreach entry $order {
    set name [lindex $entry 0]
    lassign [dict get $boxes $name] - y0 - y1
    if {$top ne "" && $y0 >= $top} {
      lappend rows $row
      set row {}
      set top ""
    }
    lappend row $name
    set top [expr {$top eq "" ? $y1 : max($top, $y1)}]
  }
  if {[llength $row] > 0} {
    lappend rows $row
  }
  lmap row $rows {
    lmap entry [lsort -integer -index 1 [lmap name $row {list $name [lindex [dict get $boxes $name] 0]}]] {
      lindex $entry 0
    }
  }
}

# partitions and the channel macros of each
set partitions [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "rpk_chan"} {
    dict set partitions [$inst getName] [box_of [list $inst]]
  } elseif {[regexp {^u_mem_ch([0-7])_[0-3](/|\.|$)} [$inst getName] -> channel]} {
    dict lappend groups u_chan$channel $inst
  }
}
if {[dict size $partitions] != 8 || [dict size $groups] != 8} {
  error "[dict size $partitions] partitions and [dict size $groups] macro groups, not 8 of each"
}
set group_boxes [dict create]
dict for {name insts} $groups {
  if {[llength $insts] != 4} {
    error "$name has [llength $insts] macros, not 4"
  }
  if {![dict exists $partitions $name]} {
    error "macros of $name but no such partition"
  }
  dict set group_boxes $name [box_of $insts]
}

# between neighbouring partitions
set partition_rows [rows_of [dict keys $partitions] $partitions]
if {[llength $partition_rows] != 2} {
  error "partitions lie in [llength $partition_rows] rows, not 2"
}
foreach row $partition_rows {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    judge "$west to $east" [channel [dict get $partitions $west] [dict get $partitions $east]]
  }
}

# between each partition and its macros
dict for {name box} $partitions {
  judge "$name to its macros" [channel $box [dict get $group_boxes $name]]
}

# between the macro rows
set macro_rows [rows_of [dict keys $group_boxes] $group_boxes]
if {[llength $macro_rows] != 2} {
  error "macro groups lie in [llength $macro_rows] rows, not 2"
}
set row_boxes [lmap row $macro_rows {box_of [concat {*}[lmap name $row {dict get $groups $name}]]}]
judge "macro rows" [channel {*}$row_boxes]

# gaps between macro groups inside a row, reported only
set widest 0.0
set between ""
foreach row $macro_rows {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set width [channel [dict get $group_boxes $west] [dict get $group_boxes $east]]
    if {[string is double -strict $width] && $width > $widest} {
      set widest $width
      set between "macros of $west and $east"
    }
  }
}
puts [format "note widest gap inside a macro row: %.2f um, %s (not judged)" $widest $between]

exit [expr {$failed > 0 ? 1 : 0}]
