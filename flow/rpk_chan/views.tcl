source flow/common/kit.tcl
source flow/common/timing.tcl
source flow/rpk_chan/settings.tcl

set corner $::env(CORNER)
set source $::env(SOURCE)
read_kit_design [dict get {slow SS typical TT fast FF} $corner] $::env(CHAN_DIR)/$source.odb

# the routed partition is timed on its extracted wires, with its own tree
if {$source eq "final"} {
  read_spef $::env(CHAN_DIR)/views/$design.spef
  set ::clock_tree_built 1
}

# write_timing_model folds each port's driving cell into every arc, so the
# views are written with the SDC's port drivers left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_sdc $::env(CHAN_SDC_F)

# The slow and typical views take their data inputs at the top's slew limit,
# and each such input carries that limit, so the top's repair buffers any
# wire that would exceed it. The fast view takes them at no slew, which
# gives the earliest internal arrival for hold.
set input_slew_limit 40.0
set input_slew [dict get [list slow $input_slew_limit typical $input_slew_limit fast 0.0] $corner]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {lclk mclk}} continue
  set port
}]
set_input_transition $input_slew $data_inputs

# the top derates the model's arcs itself
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {$source ne "final"} {
  set_chan_routing
  estimate_parasitics -placement
}
file mkdir $::env(CHAN_DIR)/views
set view $::env(CHAN_DIR)/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

if {$corner ne "fast"} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set group ""
  set limited 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      set group $name
    }
    if {[regexp {^\s*direction : input;} $line] && $group ni {lclk mclk}} {
      lappend out "      max_transition : $input_slew_limit;"
      incr limited
    }
  }
  if {$limited == 0} {
    error "views: no data input found in $view"
  }
  set file [open $view w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "views: slew limit of $input_slew_limit ps on $limited inputs and buses"
}
