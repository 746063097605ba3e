source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

read_top_lefs
read_db $::env(SCAN_DB)

# fill and taps hold no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
