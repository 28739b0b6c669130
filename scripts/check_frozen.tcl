# SRAM placement and power grid of a database, against an earlier dump
read_db $::env(FROZEN_ODB)
set block [ord::get_db_block]
set lines {}

proc box_text {box} {
  format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend lines "macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# Supply nets and pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend lines "grid $name via [$via getName] [box_text $box]"
      } else {
        lappend lines "grid $name [[$box getTechLayer] getName] [$box getWireShapeType] [box_text $box]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin $name [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
}

set lines [lsort $lines]
set out [open $::env(FROZEN_OUT) w]
puts $out [join $lines \n]
close $out
set counts {}
foreach line $lines {
  dict incr counts [lindex $line 0]
}
puts "frozen: [file tail $::env(FROZEN_ODB)] holds [dict get $counts macro] macros, [dict get $counts grid] grid shapes and vias, [dict get $counts pin] supply pin shapes"

# Comparison with the earlier dump, which must hold exactly the same lines
if {[info exists ::env(FROZEN_AGAINST)]} {
  set in [open $::env(FROZEN_AGAINST) r]
  set earlier [split [string trim [read $in]] \n]
  close $in
  set now_set {}
  foreach line $lines {
    dict set now_set $line 1
  }
  set earlier_set {}
  foreach line $earlier {
    dict set earlier_set $line 1
  }
  set gone [lmap line $earlier { if {[dict exists $now_set $line]} continue; set line }]
  set new [lmap line $lines { if {[dict exists $earlier_set $line]} continue; set line }]
  foreach line [lrange $gone 0 9] {
    puts "FAIL gone: $line"
  }
  foreach line [lrange $new 0 9] {
    puts "FAIL new:  $line"
  }
  if {[llength $gone] || [llength $new]} {
    puts "frozen: [llength $gone] lines of [file tail $::env(FROZEN_AGAINST)] are gone and [llength $new] are new"
    exit 1
  }
  puts "frozen: SRAM placement, power grid and supply pins as in [file tail $::env(FROZEN_AGAINST)]"
}
