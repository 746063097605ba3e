source flow/common/kit.tcl
source flow/rpk_top/settings.tcl

set odb $::env(FLAT_TOP_ODB)
set netlist $::env(FLAT_TOP_NETLIST)
if {![file readable $odb]} {
  error "top database $odb not found"
}

read_top_lefs
read_db $odb

# taps and fill carry no signal and are left out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $odb, without [join $physical {, }]"
