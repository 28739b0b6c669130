# Utilization of a layout DEF (UTIL_DEF) against its target (UTIL_TARGET, UTIL_BAND)

proc fail {reason} {
  puts "utilization: FAIL $reason"
  exit 1
}

foreach variable {UTIL_DEF UTIL_TARGET UTIL_BAND} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
if {![file isfile $::env(UTIL_DEF)]} {
  fail "no DEF $::env(UTIL_DEF)"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
if {[catch {read_def $::env(UTIL_DEF)} message]} {
  fail "cannot read $::env(UTIL_DEF) ($message)"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  fail "$::env(UTIL_DEF) has no core area"
}

# Cells and macros
# Fill, decap and tap cells hold no logic and are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[regexp {fill|decap|tap} [$master getName]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  fail "$::env(UTIL_DEF) holds no standard cells"
}

# A layout counts as routed once a signal net has wiring.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set lowest [expr {$::env(UTIL_TARGET) - $::env(UTIL_BAND)}]
set highest [expr {$::env(UTIL_TARGET) + $::env(UTIL_BAND)}]
puts [format "utilization: %d cells %.0f um2, %d macros %.0f um2, core %.0f um2, %d fill, decap and tap cells left out" \
  $cells $cell_area $macros $macro_area $core_area $left_out]

if {!$routed} {
  puts [format "utilization: placed layout at %.2f%%, reported only (target %.1f%% +- %.1f on the routed layout)" \
    $utilization $::env(UTIL_TARGET) $::env(UTIL_BAND)]
  exit 0
}
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "routed layout at %.2f%%, outside %.1f to %.1f%%" $utilization $lowest $highest]
}
puts [format "utilization: pass, routed layout at %.2f%%, within %.1f to %.1f%%" $utilization $lowest $highest]
