# Floorplan and scan check of a placed DEF (CHECK_DEF)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
# A failure under a key that signoff/pending lists stays printed, as open,
# and does not fail the check, as the sign-off treats its own pending rows.
set failures {}
set open {}
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  while {[gets $pending line] >= 0} {
    lappend listed [lindex [split $line] 0]
  }
  close $pending
}
proc fail {text {key ""}} {
  if {$key ne "" && $key in $::listed} {
    lappend ::open $text
  } else {
    lappend ::failures $text
  }
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
set row_height 3.78
set site_width 0.48

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization
# Standard cells without fill, decap and tap, plus macros, over the core. The
# plan lands 53% on the routed layout, so a placement must stay under it,
# with room left for the clock tree and repair.
set counted 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[regexp {fill|decap|tap} [$master getName]]} continue
  set counted [expr {$counted + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $counted / $core_area}]
set lowest [expr {[info exists ::env(CHECK_UTIL_MIN)] ? $::env(CHECK_UTIL_MIN) : 44.0}]
set highest [expr {[info exists ::env(CHECK_UTIL_MAX)] ? $::env(CHECK_UTIL_MAX) : 53.0}]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.1f%% lies outside %.1f to %.1f%%" $utilization $lowest $highest] utilization
}

# Macro place, orientation, edge and spacing
proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Channels by their hop strobe pins
# With one channel its pair splits over the two edges, bank 1 north. With two,
# channel 1's pair lies north and channel 0's south.
set channels [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {fe_hop_strobe*}]]
set sram_count [expr {3 + 2 * $channels}]

set expected {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set north_bank 0
  if {[regexp {g_channel\\?\[(\d+)\\?\]\..*u_bank_(\d)} $name -> channel bank]} {
    set north_bank [expr {$channels == 1 ? $bank == 1 : $channel == 1}]
  }
  if {[string match RM_IHPSG13_1P_256x64_* $master]} {
    dict set expected $inst {east R0}
    set hop_table $inst
  } elseif {([string match *u_bank_* $name] && $north_bank) || [string match *u_fifo_high* $name]} {
    dict set expected $inst {north R0}
  } elseif {[string match *u_bank_* $name] || [string match *u_fifo_low* $name]} {
    dict set expected $inst {south MX}
  } else {
    fail "macro $name ($master) has no place in the plan"
  }
}
if {[dict size $expected] != $sram_count} {
  fail "[dict size $expected] of the $sram_count SRAMs were found"
}

dict for {inst plan} $expected {
  lassign $plan edge orient
  set name [$inst getName]
  lassign [box_um $inst] x1 y1 x2 y2
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], not $orient"
  }
  if {$x1 < $core_west || $y1 < $core_south || $x2 > $core_east || $y2 > $core_north} {
    fail "macro $name leaves the core"
  }
  set grid_x [expr {($x1 - $core_west) / $site_width}]
  if {abs($grid_x - round($grid_x)) > 1e-3} {
    fail "macro $name is off the site grid"
  }
  switch $edge {
    north { set gap [expr {$core_north - $y2}] }
    south { set gap [expr {$y1 - $core_south}] }
    east { set gap 0.0 }
  }
  if {$gap >= $row_height} {
    fail [format "macro %s stands %.2f um off the %s core edge" $name $gap $edge]
  }
  if {[string match *u_fifo_* $name] && $core_east - $x2 >= $site_width} {
    fail [format "macro %s stands %.2f um off the east core edge" $name [expr {$core_east - $x2}]]
  }
  # The hop table stands off the east edge by a strip of standard cells, 120
  # um wide with one channel and 210 um with two.
  set table_offset [expr {$channels == 1 ? 120.0 : 210.0}]
  if {$edge eq "east" && abs($core_east - $x2 - $table_offset) >= $site_width} {
    fail [format "hop table %s stands %.2f um off the east core edge, not %.0f um" $name [expr {$core_east - $x2}] $table_offset]
  }
  if {[string match *u_bank_* $name] && ($x1 - $core_west < 400.0)} {
    fail [format "pre-trigger bank %s starts %.1f um from the west core edge, inside the free 450 um" $name [expr {$x1 - $core_west}]]
  }
}

# Macros abut or stand at least 40 um apart.
foreach inst $macros {
  lassign [box_um $inst] ax1 ay1 ax2 ay2
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    lassign [box_um $other] bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set gap [expr {max($dx, $dy)}]
    if {$gap < -1e-3} {
      fail "macros [$inst getName] and [$other getName] overlap"
    } elseif {$gap > 1e-3 && $gap < 40.0 && min($dx, $dy) < 0} {
      fail [format "macros %s and %s stand %.2f um apart" [$inst getName] [$other getName] $gap]
    }
  }
}

# Keep-outs
# No cell lies within 10 um of a macro.
dict for {inst plan} $expected {
  lassign [box_um $inst] x1 y1 x2 y2
  lassign [list [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]] zx1 zy1 zx2 zy2
  set intruders 0
  foreach cell $cells {
    lassign [box_um $cell] cx1 cy1 cx2 cy2
    if {$cx1 < $zx2 - 1e-3 && $zx1 < $cx2 - 1e-3 && $cy1 < $zy2 - 1e-3 && $zy1 < $cy2 - 1e-3} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells lie in the keep-out of [$inst getName]"
  }
}

# Pin sides
# The streams share the east edge. The packet stream's high half and
# handshake lie between the hop table and the FIFO's high half, the context
# pins and the packet low half between the FIFO's low half and the table.
set free_end [expr {$core_west + 450.0}]
set stretch {}
foreach inst $macros {
  lassign [box_um $inst] x1 y1 x2 y2
  if {$inst eq $hop_table} {
    dict set stretch upper_lower $y2
    dict set stretch lower_upper $y1
  } elseif {[string match *u_fifo_high* [$inst getName]]} {
    dict set stretch upper_upper $y1
  } elseif {[string match *u_fifo_low* [$inst getName]]} {
    dict set stretch lower_lower $y2
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {
    [$box xMin] <= [$die xMin] ? "west" :
    [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" :
    [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  switch -glob -- $name {
    fe_* - core_clk - core_rst_n { set want west }
    ctx_* - pkt_* { set want east }
    reg_* { set want north }
    scan_* - test_mode { set want south }
    default { set want none }
  }
  if {$side ne $want} {
    fail "pin $name is on the $side edge, not $want"
  } elseif {$want in {north south} && $x > $free_end} {
    fail [format "pin %s lies %.1f um east of the west 450 um" $name [expr {$x - $free_end}]]
  } elseif {$want eq "east"} {
    set stream upper
    if {[string match ctx_* $name] || ([regexp {^pkt_data\[(\d+)\]$} $name -> bit] && $bit < 32)} {
      set stream lower
    }
    if {$y < [dict get $stretch ${stream}_lower] || $y > [dict get $stretch ${stream}_upper]} {
      fail [format "pin %s at y %.1f um lies outside the %s stretch of the east edge" $name $y $stream]
    }
  }
}

# Scan chains
# Each chain is traced from scan_in[i] through the SCD pins to an AND gate
# that drives scan_out[i] with test_mode. Buffers, delay cells and the inverter
# pairs that repair adds on the way are followed.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # antenna diodes that routing adds are loads of no logic
    if {[regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
      set output [expr {$kind eq "inv" ? "Y" : "X"}]
      lappend found {*}[loads_through_buffers [[$inst findITerm $output] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [driver_through_buffers [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_through_buffers $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The spare flops are scan flops outside the chains until a fix uses one.
set scan_flops {}
foreach inst $cells {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops [llength [lmap inst $cells {
  if {![regexp {^sg13g2_df} [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$plain_flops} {
  fail "$plain_flops flops have no scan twin"
}

set enable_source [driver_through_buffers [[$block findBTerm test_mode] getNet]]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  # End gate, the AND that drives scan_out[i] with test_mode on one input
  set gate ""
  set chain_end ""
  set out_driver [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out_driver ne "" && ![string match *dbBTerm* $out_driver]} {
    set gate [$out_driver getInst]
    set inputs [lmap iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      driver_through_buffers [$iterm getNet]
    }]
    set others [lsearch -all -inline -not -exact $inputs $enable_source]
    if {![regexp {^sg13g2_and2_} [[$gate getMaster] getName]] || [llength $inputs] != 2 || [llength $others] != 1} {
      fail "scan_out\[$chain\] is not the chain's end gated by test_mode"
      set gate ""
    } else {
      set chain_end [lindex $others 0]
    }
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [loads_through_buffers [$port getNet]]
  set length 0
  set last ""
  set clocks {}
  while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SCD"} {
    set flop [[lindex $loads 0] getInst]
    set name [$flop getName]
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain reaches $name, which is not one of the chained flops"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail "flop $name is in two chains"
      break
    }
    dict set scan_flops $name 1
    dict set clocks [clock_port $flop] 1
    incr length
    set last $flop
    set loads [lmap iterm [loads_through_buffers [[$flop findITerm Q] getNet]] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      set iterm
    }]
  }
  lappend lengths $length
  if {$length == 0} {
    fail "chain $chain holds no flop"
    continue
  }
  if {[llength $loads]} {
    fail "chain $chain forks after [$last getName]"
  }
  if {$gate eq "" || $chain_end ne [$last findITerm Q]} {
    fail "chain $chain does not end at scan_out\[$chain\] through the test_mode gate"
  }
  if {[string match *meta_q* [$last getName]]} {
    fail "chain $chain ends on the first synchronizer stage [$last getName]"
  }
  set want [expr {$chain == 7 ? "reg_clk" : "core_clk"}]
  if {[dict keys $clocks] ne $want} {
    fail "chain $chain is clocked by {[dict keys $clocks]}, not $want alone"
  }
}
set unchained [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# Spare cells
# The plan's group, one at each point of a grid of equal tiles over the core:
# 4 x 4 with one channel, 5 x 4 with two. Five of a group's tielo cells hold
# its spare inputs, at most 8 each, and every spare output is open.
set group_cells {
  inv_1 2 nand2_1 2 nor2_1 2 and2_1 2 or2_1 2 mux2_1 1 xor2_1 1
  a21oi_1 1 o21ai_1 1 sdfrbpq_1 1 tiehi 1 tielo 6
}
set holding_ties 5
set holding_fanout 8
set group_count [expr {$channels == 1 ? 16 : 20}]
set partner_gap_limit 10.0
set spares_by_group {}
set partners {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
    dict set partners $bit $inst
  } elseif {[regexp {^spare_(\d+)_(\w+?)_(\d+)$} $name -> group type index] && [dict exists $group_cells $type]} {
    if {$master ne "sg13g2_$type"} {
      fail "spare $name is a $master"
    }
    dict lappend spares_by_group $group [list $type $inst]
  } else {
    fail "spare $name does not name its group and cell"
  }
}
if {[dict size $spares_by_group] != $group_count} {
  fail "[dict size $spares_by_group] spare groups were found, not $group_count"
}

proc load_count {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  return $loads
}

set spare_cells {}
dict for {group members} $spares_by_group {
  set counts {}
  foreach member $members {
    dict incr counts [lindex $member 0]
  }
  dict for {type count} $group_cells {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {$found != $count} {
      fail "spare group $group holds $found $type, not $count"
    }
  }

  # Holding ties, the group's tielo cells with loads
  set holding {}
  set holding_nets {}
  foreach member $members {
    lassign $member type inst
    if {$type ne "tielo" || [load_count $inst] == 0} continue
    lappend holding $inst
    lappend holding_nets [[$inst findITerm L_LO] getNet]
    if {[load_count $inst] > $holding_fanout} {
      fail "spare [$inst getName] holds [load_count $inst] inputs, over $holding_fanout"
    }
  }
  if {[llength $holding_nets] != $holding_ties} {
    fail "spare group $group has [llength $holding_nets] holding ties, not $holding_ties"
  }

  foreach member $members {
    lassign $member type inst
    if {$inst in $holding} continue
    lappend spare_cells [list $type $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ni $holding_nets} {
        fail "spare input [$inst getName]/[[$iterm getMTerm] getName] is not tied to a holding tie of its group"
      }
    }
    if {[load_count $inst]} {
      fail "spare [$inst getName] drives a load"
    }
    if {[$inst findITerm CLK] ne "NULL" && [clock_port $inst] ne ""} {
      fail "spare [$inst getName] is clocked from [clock_port $inst]"
    }
  }
}

# Partner ties of the revision code, one of the other polarity beside each
# revision tie, with its output open
set partner_gaps {}
foreach inst $cells {
  if {![regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(low|high)\.u_tie$} [$inst getName] -> bit level]} continue
  set want [expr {$level eq "low" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  if {![dict exists $partners $bit]} {
    fail "revision bit $bit has no partner tie"
    continue
  }
  set partner [dict get $partners $bit]
  if {[[$partner getMaster] getName] ne $want} {
    fail "spare_revision_$bit is a [[$partner getMaster] getName], not $want"
  }
  if {[load_count $partner]} {
    fail "spare_revision_$bit drives a load"
  }
  lassign [box_um $inst] ax1 ay1 ax2 ay2
  lassign [box_um $partner] bx1 by1 bx2 by2
  set gap [expr {max(0.0, max($bx1 - $ax2, $ax1 - $bx2)) + max(0.0, max($by1 - $ay2, $ay1 - $by2))}]
  lappend partner_gaps $gap
  if {$gap > $partner_gap_limit} {
    fail [format "spare_revision_%d stands %.2f um from its revision tie" $bit $gap]
  }
}
if {[llength $partner_gaps] != 8} {
  fail "[llength $partner_gaps] revision ties with partners were found, not 8"
}

# Reach of the spares
# Every other row is sampled each 10 um, outside the macros and their
# keep-outs, and the distance from each sample to the centre of the nearest
# spare of each type is taken, along the axes (as wires run) and straight.
set spare_points {}
foreach entry $spare_cells {
  lassign $entry type inst
  lassign [box_um $inst] x1 y1 x2 y2
  dict lappend spare_points $type [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
set keep_outs [lmap inst $macros {
  lassign [box_um $inst] x1 y1 x2 y2
  list [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]
}]
set samples {}
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 2} continue
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  for {set x [expr {[um [$box xMin]] + 5.0}]} {$x < [um [$box xMax]]} {set x [expr {$x + 10.0}]} {
    set inside 0
    foreach zone $keep_outs {
      lassign $zone zx1 zy1 zx2 zy2
      if {$x > $zx1 && $x < $zx2 && $y > $zy1 && $y < $zy2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend samples [list $x $y]
    }
  }
}
set reach {}
dict for {type points} $spare_points {
  set worst_axes {0.0 0 0}
  set worst_straight 0.0
  foreach sample $samples {
    lassign $sample x y
    set axes 1e9
    set straight 1e9
    foreach point $points {
      lassign $point px py
      set axes [expr {min($axes, abs($px - $x) + abs($py - $y))}]
      set straight [expr {min($straight, hypot($px - $x, $py - $y))}]
    }
    if {$axes > [lindex $worst_axes 0]} {
      set worst_axes [list $axes $x $y]
    }
    set worst_straight [expr {max($worst_straight, $straight)}]
  }
  lassign $worst_axes axes x y
  lappend reach [format "%s %.0f (%.0f straight) from (%.0f, %.0f)" $type $axes $worst_straight $x $y]
}

# Routing layers and the grid
set config [read [open flow/config.mk]]
foreach {variable want} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER Metal5} {
  if {![regexp "export $variable = (\\S+)" $config -> value] || $value ne $want} {
    fail "$variable is not $want"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} {
        fail "the grid of [$net getName] uses TopMetal2"
        break
      }
    }
  }
}

puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%, %d channels, %d macros, chains %s" \
  [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] $utilization $channels [llength $macros] $lengths]
puts [format "spares: %d groups, %d cells in them, revision partners %.2f um or less from their ties" \
  [dict size $spares_by_group] [llength [concat {*}[dict values $spares_by_group]]] [tcl::mathfunc::max 0.0 {*}$partner_gaps]]
puts "spares: largest distance in um from a row point to the nearest spare of each type, over [llength $samples] points: [join $reach {, }]"
foreach item $open {
  puts "OPEN $item (listed in signoff/pending)"
}
foreach failure [lrange $failures 0 39] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
if {[llength $open]} {
  puts "floorplan check: passed but for [llength $open] open items listed in signoff/pending"
} else {
  puts "floorplan check: passed"
}
