source flow/common/kit.tcl
source flow/rpk_chan/settings.tcl

# The specification's 58% is a target, not a bound. Its bounds are all stated
# as "at most" (SLVT share, channel width), while utilization is a bare figure
# that the outline is sized to end at. It is met in both directions when it
# rounds to that whole percent, from 57.5% to 58.5%.
set target [expr {$::env(UTILIZATION_TARGET_PCT) / 100.0}]
set tolerance 0.005

read_kit_lefs
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(CHECK_DB) holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]

# cell area without fill, taps included as in report_design_area
set cell_area 0.0
set macro_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height / $dbu / $dbu}]
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
if {$cell_area <= 0 || $free_area <= 0} {
  error "nothing to judge: $cell_area um2 of cells in $free_area um2"
}

set utilization [expr {$cell_area / $free_area}]
set ok [expr {abs($utilization - $target) <= $tolerance + 1e-9}]
puts [format "%s utilization %s: %.1f%%, %.0f um2 of cells in %.0f um2 of core (target %.1f%% within %.1f points, flow reports %.1f%%)" \
  [expr {$ok ? "pass" : "FAIL"}] $design [expr {100 * $utilization}] $cell_area $free_area \
  [expr {100 * $target}] [expr {100 * $tolerance}] [expr {100 * [rsz::utilization]}]]
exit [expr {$ok ? 0 : 1}]
