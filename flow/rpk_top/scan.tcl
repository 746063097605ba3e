source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/rpk_top/settings.tcl

read_top_design SS $::env(TOP_DIR)/2_2_grid.odb
set block [ord::get_db_block]

# the swap makes new instances, so each flop's fence is noted first and given back after
set fences [dict create]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getGroup] ne "NULL"} {
    dict set fences [$inst getName] [[$inst getGroup] getName]
  }
}

swap_scan_flops $scan_enable

# Until the chains are stitched each scan input takes its flop's own data net, so the flop
# captures the same value whatever scan_en does and no scan input floats untimed.
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect [[$inst findITerm D] getNet]
  }
}

dict for {name fence} $fences {
  [$block findGroup $fence] addInst [$block findInst $name]
}

write_db $::env(TOP_DIR)/2_floorplan.odb
