# Clock arrival at pins, used by the tree hook and the clock report

# Midway between the early and the late arrival of the rising edge, at one
# corner, as sign-off takes it. Empty where the clock does not arrive.
proc clock_arrival {clock pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of a clock, without macros and clock gates
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the flops that launch into a macro or capture from it
proc macro_neighbours {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    if {[string match *CLK [$mterm getName]]} continue
    set pin [get_pins "[get_full_name [sta::db_inst_to_sta $inst]]/[$mterm getName]"]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells]
  }
  set clock_pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq ""} continue
    set db_cell [sta::sta_to_db_inst $cell]
    if {[[$db_cell getMaster] isBlock] || [$db_cell findITerm CLK] eq "NULL"} continue
    dict set clock_pins $name [get_pins $name/CLK]
  }
  dict values $clock_pins
}
