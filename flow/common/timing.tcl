# Reads a mode's SDC and fails on any name in it that matches nothing.
proc read_mode_sdc {sdc} {
  if {![file readable $sdc]} {
    error "constraints $sdc not found"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set misses [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $misses] > 0} {
    error "$sdc names objects that do not exist:\n[join $misses \n]"
  }

  # ocv on cells and nets, and more on macros that have only a typical view
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set typical_only [get_lib_cells -quiet */fakeregfile_*]
  if {[llength $typical_only] > 0} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
  }
}

# Fails on the findings of check_setup. An endpoint or port that it calls
# unconstrained passes when a set_max_delay times a path to or from it, as
# for the asynchronous pins and the first stages of their synchronizers.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]

  set findings {}
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    set timed 0
    if {[string match "*unconstrained endpoint*" $section]
        || [string match "*missing set_output_delay*" $section]} {
      set timed [llength [find_timing_paths -to [get_pins_or_ports $item] -group_path_count 1]]
    } elseif {[string match "*missing set_input_delay*" $section]} {
      set timed [llength [find_timing_paths -from [get_ports $item] -group_path_count 1]]
    }
    if {!$timed} {
      lappend findings "$section $item"
    }
  }
  if {[llength $findings] > 0} {
    error "check_setup findings:\n[join $findings \n]"
  }
}

proc get_pins_or_ports {name} {
  set objects [get_ports -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_pins -quiet $name]
  }
  return $objects
}

proc report_mode_timing {mode report} {
  set lines [list "mode $mode, corner SS"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    set slack none
    if {[llength $paths] > 0} {
      set slack [format "%.1f ps" [get_property [lindex $paths 0] slack]]
    }
    lappend lines "worst setup slack $name $slack"
  }
  puts [join $lines \n]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file

  report_tns >> $report
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Worst setup and hold slack and total negative slack at each corner that
# the session holds, one line each.
proc report_stage_timing {stage report} {
  set lines {}
  foreach corner [sta::get_scenes] {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    lappend lines [format "%s corner %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
      $stage $corner {*}$values]
  }
  puts [join $lines \n]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
}
