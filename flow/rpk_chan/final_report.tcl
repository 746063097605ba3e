source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/rpk_chan/settings.tcl

set mode $::env(MODE)
read_kit_lefs
read_kit_corners $repair_corners
read_db $::env(CHAN_DIR)/final.odb
set_kit_rules
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $::env(CHAN_DIR)/views/$design.spef
}

set ::clock_tree_built 1
set sdc [dict get [list func_f $::env(CHAN_SDC_F) func_r $::env(CHAN_SDC_R) shift $::env(CHAN_SDC_SHIFT)] $mode]
read_mode_sdc $sdc
report_stage_timing $mode $::env(CHAN_DIR)/reports/final_$mode.rpt
report_clock_trees $::env(CHAN_DIR)/reports/final_tree_$mode.rpt

# The partition's own insertion starts at the first cell of each tree, so
# that the driver which the SDC puts on the clock port stays with the top.
# In shift one clock has both ports, whose trees the functional modes show.
# The limits are the partition's share of the insertion budget and its skew.
set clock_insertion_limit 220
set clock_skew_limit 80
set lines {}
set misses {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    continue
  }
  foreach port [get_full_name $sources] {
    set net [[ord::get_db_block] findNet $port]
    set entry [lindex [clock_loads $net] 0]
    set entry_pin [get_pins [[$entry getInst] getName]/[[$entry getMTerm] getName]]
    set entry_arrivals [rise_arrivals $entry_pin]
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $name] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict for {corner time} [rise_arrivals $pin] {
        dict lappend sinks $corner [expr {$time - [dict get $entry_arrivals $corner]}]
      }
    }
    dict for {corner times} $sinks {
      set sorted [lsort -real $times]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      lappend lines [format "clock %s port %s corner %s: tree entry at %.1f ps, insertion behind it %.1f to %.1f ps" \
        $name $port $corner [dict get $entry_arrivals $corner] $low $high]
      if {$high > $clock_insertion_limit || $high - $low > $clock_skew_limit} {
        lappend misses [format "%s at %s: %.1f ps of insertion, %.1f ps of skew" $name $corner $high [expr {$high - $low}]]
      }
    }
  }
}
set file [open $::env(CHAN_DIR)/reports/final_tree_$mode.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses] > 0} {
  error "clock trees over $clock_insertion_limit ps of insertion or $clock_skew_limit ps of skew:\n[join $misses \n]"
}
foreach corner [dict keys $repair_corners] {
  report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(CHAN_DIR)/reports/final_$mode.rpt
}
