# One timing ECO round on a routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

set record $::env(ECO_RECORD)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
file mkdir $record
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Sizing settings of the round, in place of those that the base's database keeps
eval $::env(ECO_SIZING)

# Wire values for the repair's estimates, as the flow sets them
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Timing before the round
extract_corners $record/parasitics_before
read_mode $::env(ECO_SDC) $record/parasitics_before
lassign [report_endpoints $record endpoints_before $setup_margin $hold_margin] under_margins

# Cells and nets that the round must leave alone
# The clock nets from both clock ports down to the register and SRAM clock
# pins, every cell that drives one (tree buffers, clock gates and the early
# taps), the registers and the SRAMs. A resized or moved register would
# reroute its leaf clock net, so registers keep their size and place too.
proc clock_network {} {
  set nets {}
  set cells {}
  set pending [lmap port {core_clk reg_clk} { [$::block findBTerm $port] getNet }]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [$master getName]]} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  list $nets $cells
}

lassign [clock_network] clock_nets clock_cells
set frozen_cells $clock_cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [string match clock_tap_* [$inst getName]]} {
    dict set frozen_cells [$inst getName] $inst
  }
}
set touch_flags {}
foreach object [concat [dict values $frozen_cells] [dict values $clock_nets]] {
  lappend touch_flags $object [$object isDoNotTouch]
  $object setDoNotTouch 1
}
puts [format "eco: %d clock nets and %d cells held, %d of them clock network cells" \
  [dict size $clock_nets] [dict size $frozen_cells] [dict size $clock_cells]]

# Cells and connections before the repair, fill aside
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

set changes [open $record/changes.tsv w]
puts $changes [join {change instance was is} \t]

if {$under_margins == 0} {
  puts "eco: every endpoint meets the margins, so the round changes nothing"
  set added {}
  set removed {}
  set resized {}
  set moved {}
  set touched {}
} else {
  # The repair needs the free sites that fill holds. The same gaps take the
  # same fill again afterwards, so fill changes only around the edits.
  remove_fillers
  set before [cell_states]
  set before_pins [net_pins]

  # Incremental routing session
  # The database keeps the base's wires and routing obstructions, so only the
  # routing layers are set again. The flow's global routing script is not
  # sourced, because it also builds obstructions that the base's wires may
  # already cross.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental

  # Repair
  # Only sizing and buffering are allowed: no Vt swap (the kit has one Vt),
  # no pin swap, cloning or logic rebuilt, and no buffer taken out.
  set repair_options [concat -skip_pin_swap -skip_gate_cloning -skip_vt_swap -skip_buffer_removal \
    -skip_last_gasp $::env(ECO_REPAIR_OPTIONS)]
  if {[llength [ends_below setup $setup_margin]]} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
  }
  # Hold repair would also pad endpoints that meet the margin, so it runs
  # only where one does not.
  if {[llength [ends_below hold $hold_margin]]} {
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
  }

  # Slew, capacitance and fanout, repaired only where the edits broke them
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: $limits slew, capacitance and fanout violations after the repair"
  if {$limits > 0} {
    repair_design
  }

  # Cells that the repair added or changed
  set after [cell_states]
  set added [lmap name [dict keys $after] { if {[dict exists $before $name]} continue; set name }]
  set removed [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]
  set resized [lmap name [dict keys $after] {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [lindex [dict get $after $name] 0]} continue
    set name
  }]
  set free {}
  foreach name [concat $added $resized] {
    dict set free $name 1
  }

  # Legalization of new and resized cells
  # Every other cell is locked, so that the placer moves only what the repair
  # added or changed, and gets its own status back afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set after [cell_states]
  set moved [lmap name [dict keys $after] {
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    lassign [dict get $after $name] - new_location new_orient
    if {$location eq $new_location && $orient eq $new_orient} continue
    set name
  }]

  # A round only resizes, buffers and moves, so it removes no cell.
  if {[llength $removed]} {
    error "eco: the repair removed [llength $removed] cells, such as [lindex $removed 0]"
  }

  # The round must not have changed a held cell or net, nor moved a cell
  # that it did not change.
  foreach name [concat $removed $resized $moved] {
    if {[dict exists $frozen_cells $name]} {
      error "eco: held cell $name was changed"
    }
  }
  foreach name $moved {
    if {![dict exists $free $name]} {
      error "eco: unchanged cell $name was moved"
    }
  }
  set after_pins [net_pins]
  foreach name [dict keys $clock_nets] {
    if {![dict exists $after_pins $name] || [dict get $after_pins $name] ne [dict get $before_pins $name]} {
      error "eco: clock net $name was changed"
    }
  }

  # Nets to route again: those whose pins changed, and every net on a cell
  # that was added, resized or moved
  set touched {}
  dict for {name pins} $after_pins {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set touched [dict keys $touched]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %d added, %d removed, %d resized, %d moved; %d nets to route again" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $touched]]

  foreach name $added {
    puts $changes [join [list added $name - [lindex [dict get $after $name] 0]] \t]
  }
  foreach name $removed {
    puts $changes [join [list removed $name [lindex [dict get $before $name] 0] -] \t]
  }
  foreach name $resized {
    puts $changes [join [list resized $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]] \t]
  }
  foreach name $moved {
    puts $changes [join [list moved $name [lrange [dict get $before $name] 1 2] [lrange [dict get $after $name] 1 2]] \t]
  }

  # Routing of the touched nets
  global_route -end_incremental
  set route_options [concat -output_drc $record/route_drc.rpt $::env(DETAILED_ROUTE_ARGS)]
  detailed_route {*}$route_options

  # Antennas
  # The rerouted nets can break the antenna rules again, so diodes are added
  # and the nets routed again until none is left, as the stock flow does.
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_options
    incr antenna_rounds
  }

  # Cells that routing added, antenna diodes as a rule
  set routed [cell_states]
  foreach name [dict keys $routed] {
    if {[dict exists $after $name]} continue
    puts $changes [join [list added $name - [lindex [dict get $routed $name] 0]] \t]
    lappend added $name
  }

  # Fill
  filler_placement $::env(FILL_CELLS)
  global_connect
}
close $changes

# Routing left as the sign-off will read it
set violations 0
if {[file exists $record/route_drc.rpt]} {
  set in [open $record/route_drc.rpt r]
  set violations [regexp -all {violation type} [read $in]]
  close $in
}
set antennas [check_antennas -report_file $record/antennas.rpt]

# Timing after the round
extract_corners $record/parasitics_after
read_mode $::env(ECO_SDC) $record/parasitics_after
lassign [report_endpoints $record endpoints_after $setup_margin $hold_margin] under failing

foreach {object flag} $touch_flags {
  $object setDoNotTouch $flag
}

# Round summary
set summary [open $record/summary.txt w]
puts $summary "input   [file tail $::env(ECO_INPUT)]"
puts $summary "margins setup $setup_margin ns, hold $hold_margin ns, core_clk period $::env(CORE_PERIOD) ns"
puts $summary "changes [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
puts $summary "routing [llength $touched] nets routed again, $violations violations and $antennas antenna violations left"
# A round is met only with every endpoint above the margins, since its own
# timing may read some paths better than sign-off does.
if {$under == 0} {
  puts $summary "result  met at both corners, setup and hold, with the margins"
} else {
  puts $summary "result  $under endpoints under the margins, $failing of them failing, counted at each corner"
}
foreach {title name} {before endpoints_before after endpoints_after} {
  set in [open $record/$name.txt r]
  puts $summary $title
  puts -nonewline $summary [read $in]
  close $in
}
close $summary

if {$violations > 0 || $antennas > 0} {
  write_db $::env(ECO_OUTPUT).failed
  error "eco: the round left $violations routing and $antennas antenna violations (database in [file tail $::env(ECO_OUTPUT)].failed)"
}
write_db $::env(ECO_OUTPUT)
