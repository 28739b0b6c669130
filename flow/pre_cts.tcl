# Sinks held off the tree

# The SRAM clock pins, the bank gates in front of the pre-trigger banks and the
# front-end port flops are clocked from early taps, which the tree builder
# would balance away. Their clock pins leave core_clk here, and the clock tree
# hook hangs them on the built tree. The flow sources hooks inside a
# procedure, so what the later hook reads is global.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set ::held_groups {}

proc hold_off {name iterm measured advance} {
  $iterm disconnect
  dict set ::held_groups $name [list [list $iterm] $measured $advance]
}

# SRAMs and bank gates
# Each SRAM clock pin is a group of its own. A bank gate drives only its bank,
# so it moves beside the bank's clock pin, outside the 10 um keep-out, and the
# advance is measured at the bank.
set sram_advance 0.7
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    if {$net eq $clock_net} {
      hold_off "[$inst getName]/$pin" $iterm [list $iterm] $sram_advance
      continue
    }
    set gate [lindex [lmap driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      $driver getInst
    }] 0]
    if {$gate eq "" || ![string match *lgcp* [[$gate getMaster] getName]]} {
      error "clock pin [$inst getName]/$pin is driven neither by core_clk nor by a clock gate"
    }
    set macro_box [$inst getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set keep_out [ord::microns_to_dbu 12.0]
    if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set gate_y [expr {[$macro_box yMin] - $keep_out - $row_height}]
    } else {
      set gate_y [expr {[$macro_box yMax] + $keep_out}]
    }
    $gate setLocation $pin_x $gate_y
    hold_off "[$gate getName]/CLK" [$gate findITerm CLK] [list $iterm] $sram_advance
  }
}

# Front-end port flops
# Each flop moves next to its pin on the west edge. The sample flops are held
# in groups of eight by pin order, the strobe and gain-step flops as one.
set front_end {}
foreach inst [$block getInsts] {
  if {![regexp {^(?:u_core\.)?u_fe_input\.(sample_q|fe_hop_strobe|fe_gain_step)(\\\[(\d+)\\\])?\$} [$inst getName] -> register - bit]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  switch -- $register {
    sample_q { set port "fe_sample\[$bit\]" }
    fe_hop_strobe { set port "fe_hop_strobe\[[expr {$bit eq "" ? 0 : $bit}]\]" }
    fe_gain_step { set port "fe_gain_step\[$bit\]" }
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "front-end flop [$inst getName] has no port $port"
  }
  set pin_y [[$bterm getBBox] yMin]
  $inst setLocation [expr {[$core xMin] + [ord::microns_to_dbu 2.0]}] [expr {max([$core yMin], $pin_y - $row_height / 2)}]
  lappend front_end [list $inst $pin_y [expr {$register eq "sample_q" ? "sample" : "strobe"}]]
}
set front_end_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^fe_(sample|hop_strobe|gain_step)\[}]]
if {[llength $front_end] != $front_end_ports} {
  error "expected $front_end_ports front-end port flops, found [llength $front_end]"
}

foreach kind {sample strobe} {
  set flops [lmap entry [lsort -integer -index 1 $front_end] {
    if {[lindex $entry 2] ne $kind} continue
    lindex $entry 0
  }]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set iterms [lmap flop [lrange $flops $first [expr {$first + 7}]] { $flop findITerm CLK }]
    foreach iterm $iterms {
      $iterm disconnect
    }
    dict set ::held_groups "front_end_${kind}_[expr {$first / 8}]" [list $iterms $iterms 0.25]
  }
}

puts "clock: [dict size $::held_groups] groups held off the tree"
