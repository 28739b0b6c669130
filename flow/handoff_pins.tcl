# Pin order of the block, from the database

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Signal pins by edge, supply straps on the block's face
set pins {west {} north {} east {} south {} face {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge face
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        error "pin $name at ([microns $x], [microns $y]) lies on no edge of the die"
      }
      dict lappend pins $edge [list $name $direction $layer $x $y [$box getDX] [$box getDY]]
    }
  }
}

# West and east edges run south to north, north and south edges west to east,
# and the straps on the face west to east.
set out [open $::env(HANDOFF_OUT) w]
puts $out "# [$block getName] pin order from [file tail $::env(HANDOFF_ODB)], die [microns [$die dx]] x [microns [$die dy]] um"
puts $out "# Positions are pin centres in um from the die's lower left corner."
puts $out [format "%-6s %5s  %-18s %-9s %-10s %10s %10s %9s %9s" edge order pin direction layer x y width height]
foreach {edge along} {west 4 north 3 east 4 south 3 face 3} {
  set order 0
  foreach pin [lsort -real -index $along [dict get $pins $edge]] {
    lassign $pin name direction layer x y width height
    incr order
    puts $out [format "%-6s %5d  %-18s %-9s %-10s %10s %10s %9s %9s" $edge $order $name $direction $layer \
      [microns $x] [microns $y] [microns $width] [microns $height]]
  }
}
close $out
