# Partner ties of the revision code

# Each revision tie gets a tie of the other polarity, with its output open,
# so that a metal change can move the bit's load to it. The partners are
# placed once the cells are legal, on the free sites nearest their tie, so
# that detailed placement leaves them there. The flow sources this file
# inside a procedure, so the values that the procedures below share are
# global.
set block [ord::get_db_block]
set search_radius [ord::microns_to_dbu 20.0]

set ::partner_rows [lmap row [$block getRows] { $row getBBox }]
set ::partner_blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  $blockage getBBox
}]

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# Free when it lies in one row and touches no cell or hard blockage
proc is_free {x1 y1 x2 y2 neighbours} {
  set in_row 0
  foreach row $::partner_rows {
    if {[$row yMin] == $y1 && [$row xMin] <= $x1 && $x2 <= [$row xMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box [concat $neighbours $::partner_blockages] {
    if {[overlaps $box $x1 $y1 $x2 $y2]} {
      return 0
    }
  }
  return 1
}

set ties {}
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(low|high)\.u_tie$} [$inst getName] -> bit level]} {
    lappend ties [list $bit $level $inst]
  }
}
if {[llength $ties] != 8} {
  error "expected the 8 tie cells of the revision code, found [llength $ties]"
}

foreach entry [lsort -integer -index 0 $ties] {
  lassign $entry bit level tie
  set master [[ord::get_db] findMaster [expr {$level eq "low" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$tie getBBox]
  set tie_x [$box xMin]
  set tie_y [$box yMin]

  # Cells near the tie, the partners already placed among them
  set neighbours {}
  foreach inst [$block getInsts] {
    if {$inst eq $tie} continue
    set other [$inst getBBox]
    if {[overlaps $other [expr {$tie_x - $search_radius}] [expr {$tie_y - $search_radius}] \
      [expr {$tie_x + $search_radius}] [expr {$tie_y + $search_radius}]]} {
      lappend neighbours $other
    }
  }
  lappend neighbours $box

  # Abutting in the tie's row or the rows next to it first, then the
  # nearest free site in those rows
  set best {}
  set site [ord::microns_to_dbu 0.48]
  set candidates [list [list [$box xMax] $tie_y] [list [expr {$tie_x - $width}] $tie_y] \
    [list $tie_x [expr {$tie_y + $height}]] [list $tie_x [expr {$tie_y - $height}]]]
  for {set step 0} {$step * $site <= $search_radius} {incr step} {
    foreach row_offset {0 -1 1} {
      set y [expr {$tie_y + $row_offset * $height}]
      lappend candidates [list [expr {[$box xMax] + $step * $site}] $y] [list [expr {$tie_x - $width - $step * $site}] $y]
    }
  }
  foreach candidate $candidates {
    lassign $candidate x y
    if {![is_free $x $y [expr {$x + $width}] [expr {$y + $height}] $neighbours]} continue
    set gap [expr {max(0, max($x - [$box xMax], $tie_x - ($x + $width)))}]
    set rank [expr {$gap + abs($y - $tie_y)}]
    if {$best eq "" || $rank < [lindex $best 0]} {
      set best [list $rank $gap $x $y]
    }
  }
  if {$best eq ""} {
    error "no free site within 20 um of the revision tie [$tie getName]"
  }
  lassign $best rank gap x y

  set partner [odb::dbInst_create $block $master "spare_revision_$bit"]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $partner setOrient [$row getOrient]
      break
    }
  }
  $partner setLocation $x $y
  $partner setPlacementStatus PLACED
  $partner setDoNotTouch 1
  puts [format "spares: spare_revision_%d %s beside %s, %.2f um between them" $bit [$master getName] [$tie getName] [ord::dbu_to_microns $gap]]
}

global_connect
