source flow/common/kit.tcl

set level $::env(LEVEL)
set limit [expr {$::env(SLVT_LIMIT_PCT) / 100.0}]
if {$level eq "rpk_chan"} {
  source flow/rpk_chan/settings.tcl
  read_kit_lefs
} elseif {$level eq "rpk_top"} {
  source flow/rpk_top/settings.tcl
  read_top_lefs
} else {
  error "unknown level $level"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(CHECK_DB) holds [$block getName], not $level"
}

# Fill, taps and end caps are left out because they are physical cells only,
# and the fill of a routed level outnumbers its logic. Partitions are counted
# at their own level, and macros are not standard cells.
set counted 0
set ties 0
set slvt 0
set unknown {}
set left_out [dict create fill 0 taps 0 endcaps 0 blocks 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out blocks
  } elseif {$type eq "CORE_SPACER"} {
    dict incr left_out fill
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out taps
  } elseif {[string match ENDCAP* $type]} {
    dict incr left_out endcaps
  } else {
    incr counted
    if {[string match CORE_TIE* $type]} {
      incr ties
    }
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    } elseif {![regexp {_ASAP7_75t_(L|R)$} $name]} {
      lappend unknown $name
    }
  }
}

set share [expr {$counted > 0 ? double($slvt) / $counted : 1.0}]
set ok [expr {$counted > 0 && [llength $unknown] == 0 && $share <= $limit}]
set detail [format "%.1f%% SLVT, %d of %d cells with %d ties (at most %.0f%%), left out %s" \
  [expr {100 * $share}] $slvt $counted $ties [expr {100 * $limit}] \
  [join [lmap {kind count} $left_out {format "%d %s" $count $kind}] ", "]]
if {[llength $unknown] > 0} {
  append detail ", [llength $unknown] cells of no kit threshold ([lindex $unknown 0])"
}
puts "[expr {$ok ? "pass" : "FAIL"}] slvt $level: $detail"
exit [expr {$ok ? 0 : 1}]
