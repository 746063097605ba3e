# The net that a driver pin, by its timing name, drives in the database.
proc driven_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  if {$slash < 0} {
    set bterm [$block findBTerm $pin]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

proc net_has_loads {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Reads extracted parasitics into each corner, in place of any that the
# session held. It fails on any name in the file that the netlist does not
# resolve, and on any driver with loads that the file leaves without
# parasitics or reaches only some loads of. A net without wires is let
# through when unrouted is set, and the drivers of such nets are returned,
# so that the caller can estimate them.
proc read_extracted {spef corners {unrouted 0}} {
  if {![file readable $spef]} {
    error "parasitics $spef not found"
  }
  utl::teeStringBegin
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set log [utl::teeStringEnd]
  set unknown [regexp -all -line -inline {^.*STA-16(?:4[5-9]|5[0-7]).*$} $log]

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set skipped {}
  set section ""
  set sections 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      incr sections
      continue
    }
    if {![regexp {^ (\S+)$} $line -> pin]} {
      continue
    }
    if {$section eq "unannotated"} {
      set net [driven_net $pin]
      if {$net ne "NULL" && ![net_has_loads $net]} {
        continue
      }
      if {$unrouted && $net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend skipped $pin
        continue
      }
    }
    lappend missing "$pin ($section)"
  }
  if {$sections != 2} {
    error "report_parasitic_annotation gave no counts after reading $spef"
  }
  if {[llength $unknown] > 0 || [llength $missing] > 0} {
    error [format "%s: %d warnings on names that the netlist does not hold, %d drivers with loads not annotated:\n%s" \
      $spef [llength $unknown] [llength $missing] [join [concat [lrange $missing 0 9] [lrange $unknown 0 9]] \n]]
  }
  puts "$spef: every driver with loads annotated, [llength $skipped] nets without wires left to an estimate"
  return $skipped
}
