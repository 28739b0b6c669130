# Supply feed points for the sign-off configuration

read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
# The chip's TopMetal2 straps are taken to run east to west, VDD and VSS in
# turn, one pair every 302.4 um (four of the block's strap pitches). They feed
# the block where they cross its TopMetal1 straps of the same net.
set chip_pitch 302.4
set first_row {VDD 75.6 VSS 226.8}

puts "\[power\]"
puts "workload = \"test=workload\""
foreach {name offset} $first_row {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      # Upright straps inside the core, which leaves out the ring
      if {[$wire getDY] > 10 * [$wire getDX] && [$wire xMin] >= [$core xMin] && [$wire xMax] <= [$core xMax]} {
        lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  set points {}
  for {set y [expr {$core_south + $offset}]} {$y < $core_north} {set y [expr {$y + $chip_pitch}]} {
    foreach x [lsort -real -unique $straps] {
      lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
