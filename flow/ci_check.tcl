# Constraint, macro and supply checks on the global placement

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Constraints
# Each file is read into a session of its own, since every mode defines the
# clocks afresh. Any warning while it is read, such as a name that matches
# nothing, fails.
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
foreach line [split $messages \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "constraints: $line"
  }
}

# Endpoints
# Endpoints are judged with the flow's own constraints, which time every mode
# at once. The reset pins are asynchronous and carry a set_max_delay in place
# of an input delay, so they are the only inputs allowed to have none.
set messages ""
if {$::env(CHECK_ENDPOINTS)} {
  with_output_to_variable messages { check_setup -verbose }
}
set asynchronous {core_rst_n reg_rst_n}

# The spare flops have their clock pins tied low until a fix uses one, so
# they are the only registers allowed to have no clock.
proc tied_spare_clock {pin} {
  if {![regexp {^(spare_\d+_\w+)/CLK$} $pin -> name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set heading ""
foreach line [split $messages \n] {
  set item [string trim $line]
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    if {![string match *missing*set_input_delay* $heading] && ![string match *unclocked* $heading]} {
      lappend failures "timing: $heading"
    }
  } elseif {$item eq ""} {
    continue
  } elseif {[string match *missing*set_input_delay* $heading] && $item ni $asynchronous} {
    lappend failures "timing: $item has no input delay"
  } elseif {[string match *unclocked* $heading] && ![tied_spare_clock $item]} {
    lappend failures "timing: $item has no clock"
  }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed in place"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
# Cells sit on the rails only once legalized, so a copy of the placement is
# legalized here, in memory, before the grid is traced.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net is not connected ($message)"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow check: [llength $failures] failures in [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "flow check: passed with [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
