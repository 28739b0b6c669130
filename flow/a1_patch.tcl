# Stepping A1, a metal-only change of the routed A0 database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

# Clamp of a write to FE_LATENCY
# A write above the limit stores the limit. The compare below is w >= 60,
# that is w[7] | w[6] | (w[5] & w[4] & w[3] & w[2]), and c gates it with
# the write enable. Signals w0 to w7 and en are nets of the base, the others
# are the outputs of the gates, and each gate is a spare of its type.
set limit 59
set reset_value 16
set compare {
  a   nand2  {w5 w4}
  b   nand2  {w3 w2}
  nx  or2    {a b}
  y   nor2   {w7 w6}
  gt  nand2  {y nx}
  c   and2   {en gt}
  nc  nand2  {en gt}
}

# Each register bit takes its old input OR c where it is to store a one, and
# its old input AND nc where it is to store a zero. A bit whose flop holds it
# inverted stores the complement of the limit's bit.
set write_data {u_reg_port.held_wdata[%d]}
set register {u_reg_file.fe_latency[%d]}
set enable u_reg_file.fe_latency_write

# REVISION bit 0 and its spare of the other polarity
set revision_tie {u_reg_file.u_revision.g_bit[0].g_low.u_tie}
set revision_spare spare_revision_0

set record $::env(A1_RECORD)
file mkdir $record
set_thread_count $::env(NUM_CORES)
read_db $::env(A1_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

proc um {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

# Objects by their names as written, without the escapes of the database
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::instances $name]} {
    error "a1: no instance $name in the base"
  }
  dict get $::instances $name
}

proc find_net {name} {
  foreach net [$::block getNets] {
    if {[string map {\\ {}} [$net getName]] eq $name} {
      return $net
    }
  }
  error "a1: no net $name in the base"
}

# The one register whose name starts with the RTL name, tie cells aside
proc find_register {name} {
  set found {}
  dict for {full inst} $::instances {
    if {[string first "$name\$" $full] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "a1: [llength $found] registers for $name in the base"
  }
  lindex $found 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "a1: [$inst getName] has no output"
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $iterms
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  string cat [string map {\\ {}} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]
}

proc place_text {inst} {
  lassign [$inst getLocation] x y
  return "at [um $x] [um $y]"
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells and connections, fill included
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    set names [lmap iterm [$net getITerms] { pin_name $iterm }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

# Setup and hold at the clamped registers' data pins, at each corner
proc register_slacks {file registers} {
  set out [open $file w]
  puts $out [join {register corner setup hold} \t]
  foreach {bit inst} $registers {
    set pin [get_pins "[$inst getName]/D"]
    foreach corner [dict keys $::corner_spread] {
      set slacks {}
      foreach delay {max min} {
        set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
        lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
      }
      puts $out [join [list "fe_latency\[$bit\]" $corner {*}$slacks] \t]
    }
  }
  close $out
}

# Objects of the change
# Each is confirmed on the base, and the record lists what was found.
set found [open $record/objects.txt w]
set signals {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_register [format $write_data $bit]]
  set net [[$flop findITerm Q] getNet]
  dict set signals w$bit $net
  puts $found "w$bit  [$net getName], Q of [$flop getName] ([[$flop getMaster] getName]) [place_text $flop]"
}
set net [find_net $enable]
if {[driver_iterm $net] eq "NULL"} {
  error "a1: $enable has no driver"
}
dict set signals en $net
puts $found "en  [$net getName], driven by [pin_name [driver_iterm $net]] [place_text [[driver_iterm $net] getInst]]"

set registers {}
set bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_register [format $register $bit]]
  set reset_one [expr {($reset_value >> $bit) & 1}]
  set inverted [string match *PP1P_ [$flop getName]]
  if {$inverted != $reset_one} {
    error "a1: [$flop getName] does not hold bit $bit as its reset value of $reset_one implies"
  }
  set stored [expr {(($limit >> $bit) & 1) ^ $inverted}]
  set data [[$flop findITerm D] getNet]
  lappend registers $bit $flop
  lappend bits $bit [expr {$stored ? "or2" : "and2"}] [expr {$stored ? "c" : "nc"}] $flop $data
  puts $found [format "bit %d  %s (%s) %s, %s, D from %s, takes %s" $bit [$flop getName] [[$flop getMaster] getName] \
    [place_text $flop] [expr {$inverted ? "held inverted" : "held true"}] [$data getName] [expr {$stored ? "OR c" : "AND nc"}]]
}

set tie [find_instance $revision_tie]
set spare_tie [find_instance $revision_spare]
set revision_net [[output_iterm $tie] getNet]
if {[[$tie getMaster] getName] ne "sg13g2_tielo" || [[$spare_tie getMaster] getName] ne "sg13g2_tiehi" || $revision_net eq "NULL"} {
  error "a1: REVISION bit 0 is not a driven tie-low cell with a tie-high spare"
}
puts $found "revision  [$revision_net getName] from [$tie getName] [place_text $tie] to [$spare_tie getName] [place_text $spare_tie]"
close $found

# Spares free for use
# A spare is free while each of its inputs is on a tie-low net and its output
# drives nothing.
proc is_free_spare {inst} {
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
      return 0
    }
  }
  set net [[output_iterm $inst] getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}
}

set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![regexp {^sg13g2_(\w+)_1$} [[$inst getMaster] getName] -> type]} continue
  if {[is_free_spare $inst]} {
    dict lappend free $type $inst
  }
}
dict for {type spares} $free {
  puts "a1: [llength $spares] free spares of $type"
}

# Timing before the change
extract_corners $record/parasitics_before
read_mode $::env(A1_SDC) $record/parasitics_before
register_slacks $record/registers_before.tsv $registers

# Choice of the spares
# Gates are chosen from the registers back to the write data, so that every
# gate has at least one placed pin to be near. Each takes the free spare of
# its type with the least distance to those pins.
set gates {}
foreach {bit type input flop data} $bits {
  dict set gates d$bit [list $type [list old$bit $input] [list [driver_iterm $data] [$flop findITerm D]]]
}
foreach {name type inputs} $compare {
  set pins {}
  foreach input $inputs {
    if {[dict exists $signals $input]} {
      lappend pins [driver_iterm [dict get $signals $input]]
    }
  }
  dict set gates $name [list $type $inputs $pins]
}
set order [concat [lmap {bit type input flop data} $bits { string cat d $bit }] {c nc gt nx y a b}]

set chosen {}
foreach name $order {
  lassign [dict get $gates $name] type inputs pins
  foreach {other entry} $gates {
    if {![dict exists $chosen $other] || [lsearch -exact [lindex $entry 1] $name] < 0} continue
    lappend pins [output_iterm [dict get $chosen $other]]
  }
  foreach input $inputs {
    if {[dict exists $chosen $input]} {
      lappend pins [output_iterm [dict get $chosen $input]]
    }
  }
  set best ""
  foreach spare [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] {
    set place [iterm_place [output_iterm $spare]]
    set distance 0
    foreach pin $pins {
      lassign [iterm_place $pin] x y
      incr distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "a1: no free spare of $type left for gate $name"
  }
  dict set chosen $name $best
  dict set free $type [lsearch -all -inline -exact -not [dict get $free $type] $best]
  dict set distances $name $best_distance
}

set table [open $record/spares.tsv w]
puts $table [join {gate type spare master x_um y_um orient pin_distance_um} \t]
foreach name $order {
  set spare [dict get $chosen $name]
  lassign [$spare getLocation] x y
  puts $table [join [list $name [lindex [dict get $gates $name] 0] [$spare getName] [[$spare getMaster] getName] \
    [um $x] [um $y] [$spare getOrient] [um [dict get $distances $name]]] \t]
}
close $table

# Wiring faults of the base
# The change is judged by the count of faults above the base's, since a fault
# of the base on a net that the change does not touch stays as it was.
set faults_base [check_wiring -verbose]

# Edits
set cells_before [cell_states]
set pins_before [net_pins]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# The base holds its spares and ties as dont_touch, which forbids new
# connections, so the flag is lifted on the cells and nets that change and
# put back afterwards.
set held {}
set cells [concat [dict values $chosen] [list $tie $spare_tie] [lmap {bit flop} $registers { set flop }]]
set nets [dict values $signals]
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
foreach object [concat $cells [lsort -unique $nets]] {
  if {[$object isDoNotTouch]} {
    lappend held $object
    $object setDoNotTouch 0
  }
}

# Gate outputs on new nets, and empty nets that spare outputs carried
foreach name $order {
  set output [output_iterm [dict get $chosen $name]]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block a1_clamp_$name]
  $output connect $net
  dict set signals $name $net
}

# Register inputs through their gates
foreach {bit type input flop data} $bits {
  dict set signals old$bit $data
  set pin [$flop findITerm D]
  $pin disconnect
  $pin connect [dict get $signals d$bit]
}

# Gate inputs, off their tie nets
foreach name $order {
  set inputs [lindex [dict get $gates $name] 1]
  foreach iterm [input_iterms [dict get $chosen $name]] signal $inputs {
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
  }
}

# REVISION bit 0 from the tie-high spare
set spare_output [output_iterm $spare_tie]
set old [$spare_output getNet]
if {$old ne "NULL"} {
  $spare_output disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
[output_iterm $tie] disconnect
$spare_output connect $revision_net

foreach object $held {
  $object setDoNotTouch 1
}

# Nets to route again: every net whose pins changed
set pins_after [net_pins]
set changes [open $record/nets.tsv w]
puts $changes [join {net change pins} \t]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name]} {
    puts $changes [join [list $name new [join $pins " "]] \t]
  } elseif {[dict get $pins_before $name] ne $pins} {
    set was [dict get $pins_before $name]
    set parts {}
    set gone [lmap pin $was { if {$pin in $pins} continue; set pin }]
    set new [lmap pin $pins { if {$pin in $was} continue; set pin }]
    if {[llength $gone]} {
      lappend parts "lost [join $gone { }]"
    }
    if {[llength $new]} {
      lappend parts "gained [join $new { }]"
    }
    puts $changes [join [list $name changed [join $parts "; "]] \t]
  } else {
    continue
  }
  dict set touched $name 1
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    puts $changes [join [list $name removed [join $pins " "]] \t]
  }
}
close $changes
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "a1: [dict size $touched] nets to route again"

# Routing of the touched nets
global_route -end_incremental
set route_options [concat -output_drc $record/route_drc.rpt $::env(DETAILED_ROUTE_ARGS) $::env(A1_ROUTE_OPTIONS)]
detailed_route {*}$route_options

# A metal-only change: every cell as it was
set cells_after [cell_states]
set differ {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend differ $name
  }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    lappend differ $name
  }
}
if {[llength $differ]} {
  error "a1: [llength $differ] cells were added, removed, moved or resized, such as [lindex $differ 0]"
}

set violations 0
if {[file exists $record/route_drc.rpt]} {
  set in [open $record/route_drc.rpt r]
  set violations [regexp -all {violation type} [read $in]]
  close $in
}
set antennas [check_antennas -report_file $record/antennas.rpt]
set faults_after [check_wiring -verbose]
set faults [expr {max(0, $faults_after - $faults_base)}]

# Timing after the change
extract_corners $record/parasitics_after
read_mode $::env(A1_SDC) $record/parasitics_after
register_slacks $record/registers_after.tsv $registers

set used {}
foreach name $order {
  dict incr used [lindex [dict get $gates $name] 0]
}
set summary [open $record/summary.txt w]
puts $summary "input    [file tail $::env(A1_INPUT)]"
puts $summary "cells    [dict size $cells_after], none added, removed, moved or resized"
puts $summary "spares   [join [lmap {type count} $used { string cat "$count $type" }] {, }]"
puts $summary "nets     [dict size $touched] with changed pins, all routed again"
puts $summary "routing  $violations violations, $antennas antenna violations and $faults wiring faults left"
puts $summary "wiring   $faults_base faults in the base, $faults_after after the change"
close $summary

if {$violations > 0 || $antennas > 0 || $faults > 0} {
  write_db $::env(A1_OUTPUT).failed
  error "a1: $violations routing, $antennas antenna and $faults wiring faults left (database in [file tail $::env(A1_OUTPUT)].failed)"
}
write_db $::env(A1_OUTPUT)
