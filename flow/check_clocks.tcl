# Clock tree figures of a saved stage, held to the plan
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef
if {[file exists $::env(RESULTS_DIR)/$::env(TIMING_STAGE)_slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TIMING_STAGE)_$corner.spef
  }
} elseif {[file exists $spef]} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Limits
# The SRAM clock pins lead the flops around them by about 0.7 ns at the slow
# corner, and stay ahead at the fast one. Port registers keep within 0.5 ns of
# the mean arrival, the bar that sign-off sets for a block with macros, and
# the front-end port flops lead it at the slow corner. The balanced rest of
# the tree keeps within 0.3 ns.
set advance_least 0.55
set advance_most 0.85
set port_offset_most 0.5
set tree_skew_most 0.3

set block [ord::get_db_block]
set corners {slow fast}
set failures {}

proc fail {message} {
  upvar failures failures
  lappend failures $message
  puts "FAIL $message"
}

# Front-end port flops
set front_end {}
foreach inst [$block getInsts] {
  if {![regexp {^(?:u_core\.)?u_fe_input\.(sample_q|fe_hop_strobe|fe_gain_step)(\\\[\d+\\\])?\$} [$inst getName]]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  lappend front_end [get_full_name [get_pins [$inst getName]/CLK]]
}
set front_end_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^fe_(sample|hop_strobe|gain_step)\[}]]
if {[llength $front_end] != $front_end_ports} {
  fail "expected $front_end_ports front-end port flops, found [llength $front_end]"
}

# Insertion delay and skew per clock
puts [format "%-9s %-5s %6s %10s %8s %8s %8s" clock corner pins "mean (ns)" "min" "max" "skew"]
foreach clock {core_clk reg_clk} {
  set pins [flop_clock_pins $clock]
  if {![llength $pins]} {
    fail "$clock reaches no register"
    continue
  }
  foreach corner $corners {
    set arrivals {}
    set tree {}
    foreach pin $pins {
      set arrival [clock_arrival $clock $pin $corner]
      if {$arrival eq ""} {
        fail "$clock does not arrive at [get_full_name $pin]"
        continue
      }
      dict set arrivals [get_full_name $pin] $arrival
      if {[get_full_name $pin] ni $front_end} {
        lappend tree $arrival
      }
    }
    set values [dict values $arrivals]
    set mean [mean_of $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-9s %-5s %6d %10.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
    dict set means $clock $corner $mean
    set tree_skew [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}]
    if {$corner eq "slow" && $tree_skew > $tree_skew_most} {
      fail [format "%s skew of %.3f ns at the slow corner, over %.2f ns" $clock $tree_skew $tree_skew_most]
    }
    if {$high - $low < 1e-6} {
      fail "$clock has no propagated tree at the $corner corner"
    }
    if {$clock eq "core_clk"} {
      dict set core_arrivals $corner $arrivals
    }
  }
}

# Front-end port flops against the mean
puts ""
puts [format "%-5s %12s %12s" corner "lead, least" "lead, most"]
foreach corner $corners {
  set mean [dict get $means core_clk $corner]
  set leads [lmap pin $front_end { expr {$mean - [dict get $core_arrivals $corner $pin]} }]
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  puts [format "%-5s %12.3f %12.3f" $corner $least $most]
  if {max(abs($least), abs($most)) > $port_offset_most} {
    fail [format "front-end port flops up to %.3f ns from the mean at the %s corner, over %.2f ns" \
      [expr {max(abs($least), abs($most))}] $corner $port_offset_most]
  }
  if {$corner eq "slow" && $least <= 0.0} {
    fail "a front-end port flop is clocked after the mean at the slow corner"
  }
}

# SRAM clock advance over the flops around each macro
puts ""
puts [format "%-48s %-5s %9s %11s %9s" "SRAM clock pin" corner "pin (ns)" "flops (ns)" "advance"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set neighbours [macro_neighbours $inst]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {A_CLK B_CLK}} continue
    set pin [get_pins [$inst getName]/$name]
    foreach corner $corners {
      set arrival [clock_arrival core_clk $pin $corner]
      if {$arrival eq ""} {
        fail "core_clk does not arrive at [$inst getName]/$name"
        continue
      }
      set around [mean_of [lmap flop $neighbours { clock_arrival core_clk $flop $corner }]]
      set advance [expr {$around - $arrival}]
      puts [format "%-48s %-5s %9.3f %11.3f %9.3f" "[$inst getName]/$name" $corner $arrival $around $advance]
      if {$corner eq "slow" && ($advance < $advance_least || $advance > $advance_most)} {
        fail [format "%s/%s leads its flops by %.3f ns at the slow corner, outside %.2f to %.2f ns" \
          [$inst getName] $name $advance $advance_least $advance_most]
      }
      if {$corner eq "fast" && $advance <= 0.0} {
        fail [format "%s/%s is clocked after its flops at the fast corner" [$inst getName] $name]
      }
    }
  }
}

puts ""
if {[llength $failures]} {
  puts "clock check: [llength $failures] failures on $::env(TIMING_STAGE)"
  exit 1
}
puts "clock check: passed on $::env(TIMING_STAGE)"
