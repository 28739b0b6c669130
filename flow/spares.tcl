# Spare cell groups

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::site_width 0.48
set ::row_height 3.78

# One group, by cell and count
# The spare tiehi and tielo are new constants. Further tielo cells hold the
# spare inputs, each at most the library's fanout limit, and the flop is a
# scan flop, so that a fix can stitch it into a chain.
set group_cells {
  inv_1 2
  nand2_1 2
  nor2_1 2
  and2_1 2
  or2_1 2
  mux2_1 1
  xor2_1 1
  a21oi_1 1
  o21ai_1 1
  sdfrbpq_1 1
  tiehi 1
  tielo 1
}
set holding_ties 5
set holding_fanout 8
set group_rows 2

# Grid of groups, columns by rows, by channel count
set grids {
  1 {4 4}
  2 {5 4}
}

# Channel count, from the hop strobe pins
set channels [llength [lsearch -all -glob [lmap bterm [$::spare_block getBTerms] { $bterm getName }] {fe_hop_strobe*}]]
lassign [dict get $grids $channels] grid_columns grid_rows

proc um {dbu} {
  expr {double($dbu) / $::spare_dbu}
}

proc library_cell {cell} {
  set found [[ord::get_db] findMaster sg13g2_$cell]
  if {$found eq "NULL"} {
    error "no cell sg13g2_$cell in the library"
  }
  return $found
}

# Placeable area
# Rows are cut under the macros. A group keeps out of the macros, their
# keep-outs and the soft blockages.
set ::obstacles {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set row_boxes [lmap row [$::spare_block getRows] { $row getBBox }]
set ::rows_west [um [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]]]
set ::rows_south [um [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]]
set ::rows_east [um [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]]]
set ::rows_north [um [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]]

# Group outline
# Each holding tie serves the whole cells that follow it, up to its fanout,
# and sits just before them. The cells fill group_rows rows from the west,
# each row about as long as the others.
set sequence {}
set holder 0
set load $holding_fanout
dict for {cell count} $group_cells {
  set inputs [llength [lmap mterm [[library_cell $cell] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    set mterm
  }]]
  for {set index 0} {$index < $count} {incr index} {
    if {$inputs > 0 && $load + $inputs > $holding_fanout} {
      incr holder
      set load 0
      lappend sequence [list tielo [expr {[dict get $group_cells tielo] + $holder - 1}] 0]
    }
    set load [expr {$load + $inputs}]
    lappend sequence [list $cell $index [expr {$inputs > 0 ? $holder : 0}]]
  }
}
if {$holder != $holding_ties} {
  error "the spare inputs of a group take $holder holding ties, not $holding_ties"
}

set group_width 0.0
foreach entry $sequence {
  set group_width [expr {$group_width + [um [[library_cell [lindex $entry 0]] getWidth]]}]
}
set row_length [expr {$group_width / $group_rows}]
set offsets {}
set x 0.0
set row 0
set ::outline_width 0.0
foreach entry $sequence {
  set width [um [[library_cell [lindex $entry 0]] getWidth]]
  if {$x > 0 && $x + $width / 2 > $row_length && $row < $group_rows - 1} {
    set x 0.0
    incr row
  }
  lappend offsets [list {*}$entry $x [expr {$row * $::row_height}]]
  set x [expr {$x + $width}]
  set ::outline_width [expr {max($::outline_width, $x)}]
}
set ::outline_height [expr {$group_rows * $::row_height}]

# Lower-left corner nearest to (x, y) at which the outline is clear of every
# obstacle and lies in the rows. The nearest clear point lies on the grid of
# the obstacles' edges, so only those are tried, and then snapped to sites
# and rows.
proc clear_at {x y} {
  if {$x < $::rows_west - 1e-6 || $y < $::rows_south - 1e-6 || $x + $::outline_width > $::rows_east + 1e-6 || $y + $::outline_height > $::rows_north + 1e-6} {
    return 0
  }
  foreach box $::obstacles {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 - 1e-6 && $x + $::outline_width > $x1 + 1e-6 && $y < $y2 - 1e-6 && $y + $::outline_height > $y1 + 1e-6} {
      return 0
    }
  }
  return 1
}

proc nearest_clear {x y} {
  set xs [list $x $::rows_west [expr {$::rows_east - $::outline_width}]]
  set ys [list $y $::rows_south [expr {$::rows_north - $::outline_height}]]
  foreach box $::obstacles {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {$x1 - $::outline_width}] $x2
    lappend ys [expr {$y1 - $::outline_height}] $y2
  }
  set best {}
  foreach cx $xs {
    foreach cy $ys {
      set column [expr {($cx - $::rows_west) / $::site_width}]
      set level [expr {($cy - $::rows_south) / $::row_height}]
      foreach sx [list [expr {floor($column + 1e-6)}] [expr {ceil($column - 1e-6)}]] {
        foreach sy [list [expr {floor($level + 1e-6)}] [expr {ceil($level - 1e-6)}]] {
          set px [expr {$::rows_west + $sx * $::site_width}]
          set py [expr {$::rows_south + $sy * $::row_height}]
          if {![clear_at $px $py]} continue
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no clear place for a spare group near $x $y"
  }
  return [lrange $best 1 2]
}

proc row_orient {y} {
  foreach row [$::spare_block getRows] {
    if {abs([um [[$row getBBox] yMin]] - $y) < 1e-3} {
      return [$row getOrient]
    }
  }
  return R0
}

proc place_cell {inst x y} {
  $inst setOrient [row_orient $y]
  $inst setLocation [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]
  $inst setPlacementStatus PLACED
}

# Groups
# Each group is centred on its tile's centre, or moved to the nearest clear
# place. Every input takes one of the group's holding ties and every output
# stays open. Repair leaves the spares alone, but not the flop: the tree
# builder stops on a marked flop, and its tied clock pin keeps it off the
# tree.
set core [$::spare_block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set tile_width [expr {[um [$core dx]] / $grid_columns}]
set tile_height [expr {[um [$core dy]] / $grid_rows}]
set group 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
    set centre_x [expr {$core_west + ($grid_column + 0.5) * $tile_width}]
    set centre_y [expr {$core_south + ($grid_row + 0.5) * $tile_height}]
    lassign [nearest_clear [expr {$centre_x - $::outline_width / 2}] [expr {$centre_y - $::outline_height / 2}]] group_x group_y
    set shift [expr {hypot($group_x + $::outline_width / 2 - $centre_x, $group_y + $::outline_height / 2 - $centre_y)}]

    set holding_nets {}
    foreach offset $offsets {
      lassign $offset cell index holder dx dy
      set inst [odb::dbInst_create $::spare_block [library_cell $cell] "spare_${group}_${cell}_$index"]
      if {$cell eq "tielo" && $index >= [dict get $group_cells tielo]} {
        set net [odb::dbNet_create $::spare_block "spare_${group}_hold_[expr {$index - [dict get $group_cells tielo] + 1}]"]
        [$inst findITerm L_LO] connect $net
        lappend holding_nets $net
      } elseif {$holder > 0} {
        set net [lindex $holding_nets [expr {$holder - 1}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
      place_cell $inst [expr {$group_x + $dx}] [expr {$group_y + $dy}]
      if {$cell ne "sdfrbpq_1"} {
        $inst setDoNotTouch 1
      }
    }
    foreach net $holding_nets {
      $net setDoNotTouch 1
    }
    puts [format "spares: group %d at %.2f %.2f, %.1f um from its tile centre" $group $group_x $group_y $shift]
    incr group
  }
}

# Supply pins of the new cells
global_connect
puts "spares: $group groups of [llength $offsets] cells on a $grid_columns x $grid_rows grid"
