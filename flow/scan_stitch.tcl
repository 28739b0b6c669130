# Scan chain stitching by location

set ::scan_block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set core_chains 7
set ::band_height 10.0

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc clock_of {flop} {
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $flop]] {
    if {[get_name $pin] eq "CLK"} {
      return [lmap clock [get_property $pin clocks] { get_name $clock }]
    }
  }
}

# Chain order within a stripe
# The chain snakes up the west half of the stripe in bands and back down the
# east half, so that both of its ends lie near the test pins on the south edge.
proc u_order {flops} {
  global band_height
  set points [lmap flop $flops {
    set box [$flop getBBox]
    list $flop [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }]
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set bands {}
    foreach point $part {
      dict lappend bands [expr {int([lindex $point 2] / $band_height)}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {!$forward} {
        set band [lreverse $band]
      }
      lappend order {*}[lmap point $band { lindex $point 0 }]
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, which the crossing
# check would see leave the block unsynchronized. The last other flop of the
# chain moves to its end instead.
proc end_off_meta {chain} {
  set last [lindex $chain end]
  if {![string match *meta_q* [$last getName]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match *meta_q* [[lindex $chain $i] getName]]} {
      set moved [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $moved]]
    }
  }
  error "chain holds only first synchronizer stages"
}

# Drivers left without loads once a port is rewired, such as the tie cell
# and buffers behind a scan output that the RTL holds low
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|tielo|tiehi)_?} [[$driver getMaster] getName]]} {
    return
  }
  set inputs [lmap iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Flops by clock
# Chain 7 takes the reg_clk domain (u_reg_port) alone, so no chain mixes
# clocks and no lockup latch is needed.
set core_flops {}
set reg_flops {}
foreach inst [$::scan_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clocks [clock_of $inst]
  switch -- $clocks {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { error "flop [$inst getName] has clocks {$clocks}" }
  }
}

# Chains 0 to 6, stripes of equal length from west to east
set core_flops [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $core_flops]
set chains {}
set count [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  lappend chains [end_off_meta [u_order [lrange $core_flops $first $last]]]
}
lappend chains [end_off_meta [u_order $reg_flops]]

# Stitch
set test_enable [port_net test_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set gates {}
set index 0
foreach chain $chains {
  [[lindex $chain 0] findITerm SCD] connect [port_net "scan_in\[$index\]"]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    [[lindex $chain $k] findITerm SCD] connect [q_net [lindex $chain [expr {$k - 1}]]]
  }

  # scan_out is the last Q gated by test_mode, so the port stays low in
  # function. Gating by scan_en would give a path from one port to another
  # with no register, which the tester's 50% in and 50% out cannot hold.
  set last [lindex $chain end]
  set gate [odb::dbInst_create $::scan_block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect [q_net $last]
  [$gate findITerm B] connect $test_enable
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  set out_port [$::scan_block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create $::scan_block "scan_out_chain_$index"]
  $out_port disconnect
  $out_port connect $out_net
  [$gate findITerm X] connect $out_net
  lappend gates $gate
  if {$old_net ne "NULL"} {
    remove_dangling $old_net
  }

  puts $report "chain $index [llength $chain] [lmap flop $chain { $flop getName }]"
  puts "scan: chain $index holds [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]"
  incr index
}
close $report

# Supply pins of the new gates
global_connect

# Repair leaves the gates as they are, so that every chain keeps a plain end.
foreach gate $gates {
  $gate setDoNotTouch 1
}
