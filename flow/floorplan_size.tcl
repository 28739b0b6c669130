# Die and core size from the synthesized netlist

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is (cell area x 1.3 + macro area) / 0.53, 1.6 times as wide as tall.
# The factor 1.3 covers scan, the clock tree and repair.
set growth 1.3
set utilization 0.53
set aspect 1.6

# The ring margins are 42 sites at the sides and 5 rows at the ends, the
# nearest to 20 um that keep the core origin on the site, row and track grids.
set side_margin 20.16
set end_margin 18.90
set site_width 0.48
set row_height 3.78

set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $end_margin}]

set out [open $::env(SIZE_MK) w]
puts $out "# synthesized cells [format %.0f $cell_area] um2, $macro_count macros [format %.0f $macro_area] um2"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $side_margin $end_margin \
  [expr {$side_margin + $core_width}] [expr {$end_margin + $core_height}]]
close $out

puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
