set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts $::env(KIT_VT)
set kit_site asap7sc7p5t
set kit_row_height 0.270

# cells of the first vt give taps, ties and fill, as in the platform
set kit_primary [string map {VT ""} [lindex $kit_vts 0]]
set kit_tap_cell TAPCELL_ASAP7_75t_$kit_primary
set kit_port_buffer BUFx4_ASAP7_75t_$kit_primary

proc read_kit_lefs {} {
  global kit_dir kit_vts
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    set tag [string map {VT ""} $vt]
    read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

# the corner is the kit's SS, TT or FF, in the releases that the platform reads
proc kit_liberty_files {corner} {
  global kit_dir kit_vts
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  set files {}
  foreach vt $kit_vts {
    dict for {group release} $releases {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

proc read_kit_liberty {corner} {
  global kit_dir
  source $kit_dir/liberty_suppressions.tcl
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

# corners maps the flow's names to the kit's, as in {slow SS fast FF}
proc read_kit_corners {corners} {
  global kit_dir
  source $kit_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $name $file
    }
  }
}

proc set_kit_rules {} {
  global kit_dir
  set_dont_use $::env(KIT_DONT_USE)
  source $kit_dir/setRC.tcl
}

proc read_kit_design {corner odb} {
  read_kit_lefs
  read_kit_liberty $corner
  read_db $odb
  set_kit_rules
}

proc design_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Fails on a supply pin off its net and on grid shapes that do not connect.
proc check_supplies {nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
