# Replaces every DFFHQN by the SDFH of the same drive and vt, with SE on the
# scan enable port. SI stays open until the chains are stitched by location.
# The kit's scan flops have no reset pin, so a flop with one is an error.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        error "[$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$status ne "NONE"} {
      $scan_flop setOrient $orientation
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped"
  return $swapped
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# The flop may end a chain when every register behind its D input is on the
# same clock and no asynchronous input reaches it, so that no chain ends on a
# synchronizer.
proc may_end_chain {inst root roots asynchronous} {
  set pin [get_pins -quiet [$inst getName]/D]
  if {[llength $pin] != 1} {
    error "no D pin on [$inst getName]"
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] in $asynchronous} {
        return 0
      }
      continue
    }
    set start_inst [[[sta::sta_to_db_pin $start] getInst] getName]
    if {![dict exists $roots $start_inst] || [dict get $roots $start_inst] ne $root} {
      return 0
    }
  }
  return 1
}

# The RTL ties the scan outputs low, so the tie cell goes once it has no load.
proc connect_to_port {block net port} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set terms [$old getITerms]
  if {[llength $terms] == 1} {
    set tie [[lindex $terms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Stitches one chain per clock root, in the order of the scan ports and the
# sorted root names. Each chain runs up the west half of the block and down
# the east half, in bands of rows, so it starts and ends near the south edge.
proc stitch_scan_chains {scan_in scan_out asynchronous band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots {}
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "no clock port found behind [$inst getName]"
    }
    dict set roots [$inst getName] $root
    dict lappend chains $root $inst
  }
  set clocks [lsort [dict keys $chains]]
  if {[llength $clocks] != [llength $scan_in]} {
    error "[llength $clocks] clock trees ($clocks) for [llength $scan_in] scan chains"
  }

  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set band_dbu [expr {round($band * $dbu)}]
  foreach root $clocks port_in $scan_in port_out $scan_out {
    set west {}
    set east {}
    foreach inst [dict get $chains $root] {
      lassign [$inst getLocation] x y
      set level [expr {$y / $band_dbu}]
      if {$x < $middle} {
        set key [expr {$level % 2 ? -$x : $x}]
        lappend west [list $level $key $inst]
      } else {
        set key [expr {$level % 2 ? $x : -$x}]
        lappend east [list [expr {-$level}] $key $inst]
      }
    }
    set order {}
    foreach group [list $west $east] {
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
        lappend order [lindex $entry 2]
      }
    }

    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {[may_end_chain [lindex $order $last] $root $roots $asynchronous]} {
        break
      }
    }
    if {$last < 0} {
      error "no flop of $root may end a chain"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm $port_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $port_in]
      [$block findBTerm $port_in] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_to_port $block $previous $port_out
    puts "scan: chain $port_in to $port_out on $root, [llength $order] flops"
  }
}
