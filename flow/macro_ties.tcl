# SRAM tie-offs in groups

# The floorplan's tie repair gives every tied SRAM pin (BIST inputs, bit masks,
# the unused write port of a FIFO half) a tie cell of its own, about a
# thousand in the released block, and the resizer's later merge of
# neighbouring ties leaves macro pins alone. Here up to eight neighbouring
# pins of one macro with the same constant share one tie cell, placed at the
# middle of their pins, before the cells are legalized. Each shared tie and
# its net are marked so that the resizer, which would give every macro pin its
# own tie again, leaves them.
set block [ord::get_db_block]
set tie_fanout 8
set merged 0
set kept 0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {

  # Pins that are the only load of a tie cell, by the tie's master
  set by_master [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]] || [$tie isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "macro ties: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    dict lappend by_master [[$tie getMaster] getName] [list $x $y $iterm $tie $net]
  }

  # Groups of neighbouring pins along the macro's pin edge
  dict for {master pins} $by_master {
    set pins [lsort -real -index 0 [lsort -real -index 1 $pins]]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set group [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
      lassign [lindex $group 0] - - - keep_tie keep_net
      set x_sum 0
      foreach entry $group {
        lassign $entry x y iterm tie net
        set x_sum [expr {$x_sum + $x}]
        if {$tie eq $keep_tie} continue
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged
      }
      lassign [$keep_tie getLocation] tie_x tie_y
      $keep_tie setLocation [expr {round($x_sum / [llength $group])}] $tie_y
      $keep_tie setPlacementStatus PLACED
      $keep_tie setDoNotTouch 1
      $keep_net setDoNotTouch 1
      incr kept
    }
  }
}

if {$kept == 0} {
  error "macro ties: no tied SRAM pin found"
}
puts "macro ties: $kept tie cells serve the tied SRAM pins, $merged removed"
