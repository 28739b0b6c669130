# Pins by interface

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set free_end [expr {$core_west + 450.0}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# The east edge is free only between the hop table and the FIFO halves. The
# packet stream's high half and handshake take the stretch above the table,
# beside the FIFO's high half. Below it the low half lies next to the FIFO's
# low half and the context stream next to the table, where its parser sits.
# The two share the lower stretch in proportion to their pins.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -glob -- [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_* {
      set table_south [ord::dbu_to_microns [$box yMin]]
      set table_north [ord::dbu_to_microns [$box yMax]]
    }
    RM_IHPSG13_2P_256x32_* {
      if {[string match *u_fifo_high* [$inst getName]]} {
        set fifo_south [ord::dbu_to_microns [$box yMin]]
      } else {
        set fifo_north [ord::dbu_to_microns [$box yMax]]
      }
    }
  }
}

set packet_high {}
set packet_low {}
foreach name [port_names pkt_*] {
  if {[regexp {^pkt_data\[(\d+)\]$} $name -> bit] && $bit < 32} {
    lappend packet_low $name
  } else {
    lappend packet_high $name
  }
}
set context [port_names ctx_*]
set split [expr {$fifo_north + ($table_south - $fifo_north) * [llength $packet_low] / ([llength $packet_low] + [llength $context])}]

# The released block keeps the pins of release 1.0, where the chip has
# planned them. The derivative's pins are placed by interface.
# The 160 MHz grade keeps the plan's order on a larger outline. Its ring
# margins are the base's, so each pin keeps its place from the die's south
# and west edges, and the pins above the hop table keep their place from the
# north edge, beside the FIFO's high half.
if {[info exists ::env(PIN_PLAN)]} {
  set plan [open $::env(PIN_PLAN)]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set placed 0
  while {[gets $plan line] >= 0} {
    if {[regexp {die ([\d.]+) x ([\d.]+) um} $line -> plan_width plan_height]} {
      set taller [expr {$die_height - $plan_height}]
      continue
    }
    if {[regexp {^#} $line] || [llength $line] != 9 || [lindex $line 0] eq "edge"} {
      continue
    }
    lassign $line edge order name direction layer x y
    if {$edge eq "face"} {
      continue
    }
    if {$edge eq "east" && $name in $packet_high} {
      set y [expr {$y + $taller}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
  }
  close $plan
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pin plan places $placed pins, the design has $signals signal ports"
  }
  return
}

set_io_pin_constraint -region left:* -pin_names [port_names {fe_* core_clk core_rst_n}]
set_io_pin_constraint -region right:$table_north-$fifo_south -pin_names $packet_high
set_io_pin_constraint -region right:$split-$table_south -pin_names $context
set_io_pin_constraint -region right:$fifo_north-$split -pin_names $packet_low
set_io_pin_constraint -region top:$core_west-$free_end -pin_names [port_names reg_*]
set_io_pin_constraint -region bottom:$core_west-$free_end -pin_names [port_names {scan_* test_mode}]
