# Cell count and utilization of a saved stage
# Utilization counts standard cells (no fill, decap, tap or antenna diode)
# and macros over the core area.
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr left_out
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "area: %d standard cells, %.0f um2; macros %.0f um2; core %.0f um2; utilization %.1f%%; %d fill, tap and diode cells left out" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $left_out]
