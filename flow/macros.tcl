# SRAM placement and keep-outs

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
set ::block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::site_width 0.48
set ::row_height 3.78

set ::core [$::block getCoreArea]
set ::core_west [expr {double([$::core xMin]) / $::dbu}]
set ::core_south [expr {double([$::core yMin]) / $::dbu}]
set ::core_east [expr {double([$::core xMax]) / $::dbu}]
set ::core_north [expr {double([$::core yMax]) / $::dbu}]

# Macros by master, then by name
set hop_table {}
set banks {}
set bank_insts {}
set fifo {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    RM_IHPSG13_1P_256x64_* {
      lappend hop_table $inst
    }
    RM_IHPSG13_1P_256x32_* {
      if {![regexp {g_channel\\?\[(\d+)\\?\]\..*u_bank_(\d)} $name -> channel bank]} {
        error "pre-trigger bank $name does not name its channel and bank"
      }
      dict set banks $channel $bank $inst
      lappend bank_insts $inst
    }
    RM_IHPSG13_2P_256x32_* {
      if {![regexp {u_fifo_(high|low)} $name -> half]} {
        error "FIFO half $name is neither high nor low"
      }
      dict set fifo $half $inst
    }
  }
}
set channels [dict size $banks]
if {[llength $hop_table] != 1 || [dict size $fifo] != 2 || $channels ni {1 2}} {
  error "expected one hop table, two FIFO halves and one or two pre-trigger pairs"
}
dict for {channel pair} $banks {
  if {[lsort [dict keys $pair]] ne {0 1}} {
    error "the pre-trigger pair of channel $channel is not banks 0 and 1"
  }
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower-left corner in um, snapped down onto the site and row grid
proc place_at {inst x y orient} {
  global dbu core_west core_south site_width row_height
  set x [expr {$core_west + floor(($x - $core_west) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_south + floor(($y - $core_south) / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-3s at %9.2f %9.2f" [$inst getName] $orient $x $y]
  return $x
}

# One edge band
# The FIFO half sits flush with the east end, and the pre-trigger banks of the
# band start 450 um from the west edge, abutted from west to east, which
# leaves room for the register port or the test pins. The register port's
# pins end where the north bank starts, and about 50 of their nets then come
# down beside the bank's corner, which left 8 tracks of overflow there in the
# base (route-22). The 160 MHz grade keeps the base's pins and starts its
# banks 50 um further east, so those nets come down clear of the bank. Where that would leave
# the banks and the FIFO less than 40 um apart, the banks move east to abut
# the FIFO. Pins face the core, so macros on the north edge are R0 and those
# on the south edge MX. No macro is turned, so that the Metal4 supply pins
# stay upright under the Metal5 straps.
proc place_edge {fifo_half bank_list edge} {
  global core_west core_east core_south core_north
  lassign [size_of $fifo_half] fifo_width fifo_height
  set banks_width 0.0
  foreach bank $bank_list {
    set banks_width [expr {$banks_width + [lindex [size_of $bank] 0]}]
  }
  set bank_height [lindex [size_of [lindex $bank_list 0]] 1]
  if {$edge eq "north"} {
    set orient R0
    set fifo_y [expr {$core_north - $fifo_height}]
    set bank_y [expr {$core_north - $bank_height}]
  } else {
    set orient MX
    set fifo_y $core_south
    set bank_y $core_south
  }
  set fifo_x [place_at $fifo_half [expr {$core_east - $fifo_width}] $fifo_y $orient]
  set bank_x [expr {$core_west + $::bank_start}]
  if {$fifo_x - ($bank_x + $banks_width) < 40.0} {
    set bank_x [expr {$fifo_x - $banks_width}]
  }
  foreach bank $bank_list {
    set bank_x [expr {[place_at $bank $bank_x $bank_y $orient] + [lindex [size_of $bank] 0]}]
  }
}

set ::bank_start 450.0
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "fast"} {
  set ::bank_start 500.0
}

# Pre-trigger banks by edge
# With one channel the banks of its pair sit on opposite edges, with the
# pre-trigger control between them. With two, each channel's pair lies along
# one edge beside its own decimator, channel 1 north and channel 0 south.
if {$channels == 1} {
  set north_banks [list [dict get $banks 0 1]]
  set south_banks [list [dict get $banks 0 0]]
} else {
  set north_banks [list [dict get $banks 1 0] [dict get $banks 1 1]]
  set south_banks [list [dict get $banks 0 0] [dict get $banks 0 1]]
}
place_edge [dict get $fifo high] $north_banks north
place_edge [dict get $fifo low] $south_banks south

# Hop table at the east edge, between the FIFO halves
# Each packet half has its pins beside its FIFO half, so that its read data
# runs straight to the pins. The high half and the packet handshake take the
# stretch above the table. The low half and the context stream, whose parser
# writes the table from below, take the stretch below it. The table splits the
# free east edge in proportion to the pins on each side.
#
# Nets still pass the table between the two stretches: the FIFO high half's
# write data and control, the header bits of its read data and the packet
# handshake's fan-out, about 65 by the data flow and 165 in the first
# placement. Metal1 to Metal4 are closed over the table. Route-6 had the
# table flush and overflowed at both of its ends, and a routing channel of
# 40 um east of it, kept free of cells, still overflowed (330 tracks in
# route-20), since over 100 nets crossed it against about 100 tracks. With
# one channel the table therefore stands 120 um off the east edge, and that
# strip is standard-cell area, where the framer's cells that serve both
# stretches sit. Below the table about 7 of the 20 upright tracks of a 7.2 um
# gcell column stay free between the cells, so the strip's 16 columns carry
# over 100 nets across beside their own wiring.
#
# With two channels the parser spreads to both sides of the table and about
# twice as many nets pass its east end: dual-route-3 left 1,042 tracks of
# overflow in a 40 um channel, and an 80 um channel kept free of cells still
# left 38 with release 1.3's spares (about 205 nets crossing). At 7 free
# tracks a column that takes 29 columns, so the table stands 210 um off the
# edge, and the strip is standard-cell area as with one channel.
set upper_pins 0
set lower_pins 0
foreach bterm [$::block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^pkt_data\[(\d+)\]$} $name -> bit]} {
    if {$bit >= 32} { incr upper_pins } else { incr lower_pins }
  } elseif {[string match pkt_* $name]} {
    incr upper_pins
  } elseif {[string match ctx_* $name]} {
    incr lower_pins
  }
}
if {$upper_pins != 35 || $lower_pins != 99} {
  error "expected 35 packet pins above the hop table and 99 stream pins below it, found $upper_pins and $lower_pins"
}
set fifo_low_north [expr {double([[[dict get $fifo low] getBBox] yMax]) / $::dbu}]
set fifo_high_south [expr {double([[[dict get $fifo high] getBBox] yMin]) / $::dbu}]
lassign [size_of $hop_table] table_width table_height
set free_edge [expr {$fifo_high_south - $fifo_low_north - $table_height}]
set table_south [expr {$fifo_low_north + $free_edge * $lower_pins / ($upper_pins + $lower_pins)}]
set east_strip [expr {$channels == 1 ? 120.0 : 210.0}]
place_at $hop_table [expr {$::core_east - $east_strip - $table_width}] $table_south R0

# Keep-outs
# Every macro keeps 10 um clear around it for access to its pins, and the
# strip between an edge macro and the core edge, narrower than a row or a
# site, is closed as well.
proc keep_out {inst halo} {
  global block core
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

foreach inst [concat $hop_table [dict values $fifo] $bank_insts] {
  keep_out $inst 10.0
}

# The nets that pass the table's west end turn at its corners, where route-7
# overflowed by 7 tracks, so the placer keeps logic out of 40 um west of the
# table. Repair buffers may still stand there.
set table_box [$hop_table getBBox]
set west_blockage [odb::dbBlockage_create $::block [expr {[$table_box xMin] - [ord::microns_to_dbu 40.0]}] [$table_box yMin] [$table_box xMin] [$table_box yMax]]
$west_blockage setSoft
