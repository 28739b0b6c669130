# Early taps and timing repair behind the clock tree
source [file join [file dirname [info script]] clock_arrival.tcl]
set ::tap_block [ord::get_db_block]
set ::tap_master [[ord::get_db] findMaster sg13g2_buf_4]
# The last stage of a tap drives its whole group, up to eight front-end flops
# spread over about 280 um of the west edge, where a buf_4 left 152 ps of
# clock slew at the typical corner (route-14, limit 150 ps).
set ::tap_driver [[ord::get_db] findMaster sg13g2_buf_8]
set ::stage_length [ord::microns_to_dbu 400.0]

# Nets of the core_clk tree, each with the slow arrival at its driver's output
# The walk passes buffers only, so no tap lies behind a gate or an inverter.
proc tree_nets {} {
  set root [[$::tap_block findBTerm core_clk] getNet]
  set found [dict create $root 0.0]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL" || [dict exists $found $next]} continue
      set arrival [clock_arrival core_clk [get_pins [$inst getName]/X] slow]
      if {$arrival eq ""} continue
      dict set found $next $arrival
      lappend pending $next
    }
  }
  return $found
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc group_centre {iterms} {
  set points [lmap iterm $iterms { pin_point $iterm }]
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

proc measured_arrival {iterms} {
  mean_of [lmap iterm $iterms {
    clock_arrival core_clk [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow
  }]
}

# Arrival of a tap as routing will give it
# The placement estimate prices clock wires as heavy as signal wires, so a
# tap's arrival reads slow by about 0.075 ns for each millimetre from the tap
# net to the group (route-15: 0.13 ns on the FIFO taps, 0.03 to 0.04 ns on the
# bank taps).
proc routed_arrival {arrival tap_point iterms} {
  lassign $tap_point tap_x tap_y
  lassign [group_centre $iterms] group_x group_y
  set millimetres [expr {[ord::dbu_to_microns [expr {abs($group_x - $tap_x) + abs($group_y - $tap_y)}]] / 1000.0}]
  expr {$arrival - 0.075 * $millimetres}
}

# A chain of buffers from the tap net to the group, one stage for every
# 400 um of the way, the first beside the tap net's nearest pin
proc build_tap {name tap_net tap_point iterms {extra 0}} {
  lassign $tap_point tap_x tap_y
  lassign [group_centre $iterms] group_x group_y
  set length [expr {abs($group_x - $tap_x) + abs($group_y - $tap_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $::stage_length))) + $extra}]
  set cells {}
  set input $tap_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set master [expr {$stage == $stages - 1 ? $::tap_driver : $::tap_master}]
    set cell [odb::dbInst_create $::tap_block $master "clock_tap_${name}_$stage"]
    $cell setLocation [expr {round($tap_x + $share * ($group_x - $tap_x))}] [expr {round($tap_y + $share * ($group_y - $tap_y))}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set input [odb::dbNet_create $::tap_block "clock_tap_${name}_${stage}_net"]
    $input setSigType CLOCK
    [$cell findITerm X] connect $input
    lappend cells $cell
  }
  foreach iterm $iterms {
    $iterm connect $input
  }
  return $cells
}

proc remove_tap {cells iterms} {
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# Root delay of the register tree
# The FIFO halves lie about 1.7 mm from the clock pin, and a tap straight from
# the pin reached them only 0.43 ns ahead of their flops (route-5), short of
# the plan's 0.55 to 0.85 ns. A chain of buffers between the pin and the tree
# holds every flop back until a tap from the pin to the slowest SRAM group
# leads it by the planned advance and 0.1 ns more, which routing takes back.
proc nearest_point {net iterms} {
  lassign [group_centre $iterms] group_x group_y
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    set way [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$nearest eq "" || $way < [lindex $nearest 0]} {
      set nearest [list $way [list $x $y]]
    }
  }
  lindex $nearest 1
}

set root_net [[$::tap_block findBTerm core_clk] getNet]
estimate_parasitics -placement
set root_delay 0.0
dict for {group_name group} $::held_groups {
  lassign $group iterms measured advance
  set macro [[lindex $measured 0] getInst]
  if {![[$macro getMaster] isBlock]} continue
  set reference [mean_of [lmap pin [macro_neighbours $macro] { clock_arrival core_clk $pin slow }]]
  set point [nearest_point $root_net $iterms]
  set cells [build_tap trial $root_net $point $iterms]
  estimate_parasitics -placement
  set arrival [routed_arrival [measured_arrival $measured] $point $iterms]
  remove_tap $cells $iterms
  set root_delay [expr {max($root_delay, $arrival - ($reference - $advance) + 0.1)}]
  puts [format "clock: %-48s from the pin %.3f ns, flops %.3f ns" $group_name $arrival $reference]
}

# A chain of buffers between a clock pin and its tree, one buffer at a time
# until the tree's root is the given delay later
proc delay_root {clock delay} {
  set root_net [[$::tap_block findBTerm $clock] getNet]
  set tree_inputs [lmap iterm [$root_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set tree_root [lindex $tree_inputs 0]
  set tree_root_pin [get_pins "[[$tree_root getInst] getName]/[[$tree_root getMTerm] getName]"]
  estimate_parasitics -placement
  set start [clock_arrival $clock $tree_root_pin slow]
  lassign [pin_point $tree_root] root_x root_y
  set core_west [[$::tap_block getCoreArea] xMin]
  set driver_net $root_net
  set stage 0
  set added 0.0
  while {$added < $delay} {
    set buffer [odb::dbInst_create $::tap_block $::tap_master "${clock}_root_delay_$stage"]
    $buffer setLocation [expr {max($core_west, $root_x - ($stage + 1) * [ord::microns_to_dbu 4.0])}] $root_y
    $buffer setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $::tap_block "${clock}_root_delay_${stage}_net"]
    $delay_net setSigType CLOCK
    foreach iterm $tree_inputs {
      $iterm disconnect
      $iterm connect $delay_net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $delay_net
    set_dont_touch [sta::db_inst_to_sta $buffer]
    set driver_net $delay_net
    incr stage
    estimate_parasitics -placement
    set added [expr {[clock_arrival $clock $tree_root_pin slow] - $start}]
  }
  puts [format "clock: %s root delay %.3f ns asked, %.3f ns from %d buffers" $clock $delay $added $stage]
}

delay_root core_clk $root_delay

# Early taps
# Each group is tried on the twelve tree nets whose guessed arrival lies
# nearest the target, and keeps the one that measures nearest once the
# estimate's bias on the tap's wire is taken off. A buffer stage is
# guessed at 0.12 ns and the way to the group at 0.3 ns a millimetre. Each
# net is also tried with one buffer more than the way needs: with none, the
# derivative's front-end strobe group (dual-route-5) came out 0.17 ns early
# on every net near it, and its flops led the mean by 0.52 ns as routed, over
# the 0.5 ns that port registers may keep from it. With one buffer more, a
# sample group of the derivative with spares still came out 0.2 ns early and
# led by 0.507 ns, so two more are tried as well.
set flop_pins [flop_clock_pins core_clk]
set clock_mean [mean_of [lmap pin $flop_pins { clock_arrival core_clk $pin slow }]]
set nets [tree_nets]
puts [format "clock: %d register clock pins, mean arrival %.3f ns at the slow corner, %d tree nets" \
  [llength $flop_pins] $clock_mean [dict size $nets]]

dict for {group_name group} $::held_groups {
  lassign $group iterms measured advance
  regsub -all {[^A-Za-z0-9]+} $group_name _ name
  set reference $clock_mean
  set macro [[lindex $measured 0] getInst]
  if {[[$macro getMaster] isBlock]} {
    set reference [mean_of [lmap pin [macro_neighbours $macro] { clock_arrival core_clk $pin slow }]]
  }
  set target [expr {$reference - $advance}]
  lassign [group_centre $iterms] group_x group_y

  set guesses {}
  dict for {net arrival} $nets {
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$loads + [llength [$net getBTerms]] >= 8} continue
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      set way [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$nearest eq "" || $way < [lindex $nearest 0]} {
        set nearest [list $way [list $x $y]]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest way point
    set microns [ord::dbu_to_microns $way]
    set stages [expr {max(1, int(ceil($way / double($::stage_length))))}]
    set guess [expr {$arrival + 0.12 * $stages + 0.3 * $microns / 1000.0}]
    lappend guesses [list [expr {abs($guess - $target)}] $net $point]
  }

  set best ""
  foreach guess [lrange [lsort -real -index 0 $guesses] 0 11] {
    lassign $guess - net point
    foreach extra {0 1 2} {
      set cells [build_tap $name $net $point $iterms $extra]
      estimate_parasitics -placement
      set arrival [routed_arrival [measured_arrival $measured] $point $iterms]
      remove_tap $cells $iterms
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $net $point $extra]
      }
    }
  }
  lassign $best arrival net point extra
  set cells [build_tap $name $net $point $iterms $extra]
  foreach cell $cells {
    set_dont_touch [sta::db_inst_to_sta $cell]
  }
  puts [format "clock: %-48s target %.3f ns, measured %.3f ns as routed, %d buffers from %s" \
    $group_name $target $arrival [llength $cells] [$net getName]]
}

# reg_clk root delay
# In shift the tester drives both clock pins and scan_en from one edge. The
# reg_clk tree is held back to core_clk's mean arrival, so that the edge
# reaches both domains' registers together and scan_en needs no padding to
# the later tree.
estimate_parasitics -placement
set reg_mean [mean_of [lmap pin [flop_clock_pins reg_clk] { clock_arrival reg_clk $pin slow }]]
set core_mean [mean_of [lmap pin [flop_clock_pins core_clk] { clock_arrival core_clk $pin slow }]]
delay_root reg_clk [expr {$core_mean - $reg_mean}]

# Scan output port buffers
# The stitch keeps its scan output gates untouched, so the flow's port buffering
# passes the scan outputs by. Each gets its buffer here, beside its pin.
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$::tap_block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
  if {$driver eq "" || [[$driver getMaster] getName] eq "sg13g2_buf_4"} continue
  set buffer [odb::dbInst_create $::tap_block $port_master "scan_out_buffer_$index"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[$::tap_block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $::tap_block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

global_connect
estimate_parasitics -placement

# Timing repair
# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before the repair. Register paths keep
# 0.3 ns of setup slack for the later 4% clock rise, and the repair aims 0.05
# ns above that, since routing and extraction took 14 ps from the
# derivative's worst path after a repair aimed at 0.3 ns.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin 0.35 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
