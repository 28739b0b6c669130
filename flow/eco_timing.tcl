# Timing of an ECO database as sign-off reads it

# Cut resistances of the technology LEF
proc lef_cut_resistances {} {
  set found {}
  set layer ""
  set cut 0
  set in [open $::env(TECH_LEF) r]
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {$layer eq "" && [string first ";" $line] < 0} {
          set layer [lindex $words 1]
          set cut 0
        }
      }
      TYPE {
        if {$layer ne "" && [lindex $words 1] eq "CUT"} {
          set cut 1
        }
      }
      RESISTANCE {
        if {$layer ne "" && $cut && [llength $words] == 2} {
          dict set found $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
        }
      }
    }
  }
  close $in
  return $found
}

# Parasitics of the routed layout, one SPEF file for each corner
# The platform's RC settings leave a tenth of the LEF's via resistance in the
# database. Sign-off extracts with the LEF's values, so these are set for the
# extraction and whatever the database held is put back after it. The kit's rules are nominal, and sign-off
# scales the capacitance unit by the spread of the kit's other rule sets.
set ::corner_spread {slow 1.12 fast 0.88}

proc extract_corners {folder} {
  set tech [ord::get_db_tech]
  set held {}
  dict for {name ohms} [lef_cut_resistances] {
    set layer [$tech findLayer $name]
    dict set held $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  dict for {name ohms} $held {
    [$tech findLayer $name] setResistance $ohms
  }

  file mkdir $folder
  write_spef $folder/nominal.spef
  set in [open $folder/nominal.spef r]
  set text [read $in]
  close $in
  file delete $folder/nominal.spef
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "the extraction's SPEF does not count capacitance in pF"
  }
  dict for {corner spread} $::corner_spread {
    set out [open $folder/$corner.spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $spread PF"]
    close $out
  }
}

proc read_corners {folder} {
  dict for {corner spread} $::corner_spread {
    read_spef -corner $corner $folder/$corner.spef
  }
}

# Constraints of one mode on the built tree
# The parasitics are read again after the constraints, which set the port loads.
proc read_mode {sdc folder} {
  read_corners $folder
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_corners $folder
}

# Endpoint groups
# Port paths are named by their port, then paths that start at an SRAM's
# clock, then paths between clocks or from an asynchronous input.
proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc path_group {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  foreach pin [list $start $finish] {
    if {![is_port $pin]} continue
    switch -glob -- [get_full_name $pin] {
      fe_* { return "front-end port" }
      ctx_* - pkt_* { return "stream port" }
      reg_* { return "register port" }
    }
  }
  if {![is_port $start] && [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} {
    return "SRAM read"
  }
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {[is_port $start] || $launch eq "" || [get_full_name $launch] ne [get_full_name $capture]} {
    return "crossing or reset"
  }
  return "register to register"
}

# Instances on a path, in order
proc path_instances {end} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[is_port $pin]} continue
    regsub {/[^/]+$} [get_full_name $pin] {} name
    if {[lindex $names end] ne $name} {
      lappend names $name
    }
  }
  return $names
}

proc ends_below {side margin args} {
  set delay [dict get {setup max hold min} $side]
  find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack {*}$args
}

# Timing summary and the endpoints under the margins, written to a record
# folder as NAME.txt and NAME.tsv. Returns the count of endpoints under the
# margins and the count of those that fail outright, at either corner.
proc report_endpoints {folder name setup_margin hold_margin} {
  set summary [open $folder/$name.txt w]
  set failing 0
  foreach corner [dict keys $::corner_spread] {
    set setup_failing [llength [ends_below setup 0 -corner $corner]]
    set hold_failing [llength [ends_below hold 0 -corner $corner]]
    incr failing [expr {$setup_failing + $hold_failing}]
    set line [format "%-6s setup WNS %7.3f TNS %8.3f failing %4d   hold WNS %7.3f TNS %8.3f failing %4d" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] $setup_failing \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $hold_failing]
    puts $summary $line
    puts "timing $name: $line"
  }

  set table [open $folder/$name.tsv w]
  puts $table [join {check group slack startpoint endpoint instances} \t]
  set count 0
  set groups {}
  foreach {side margin} [list setup $setup_margin hold $hold_margin] {
    foreach end [ends_below $side $margin] {
      set group [path_group $end]
      dict incr groups "$side, $group"
      incr count
      puts $table [join [list $side $group [format %.4f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [join [path_instances $end] " "]] \t]
    }
  }
  close $table

  puts $summary [format "endpoints under the margins (setup %.3f ns, hold %.3f ns): %d" $setup_margin $hold_margin $count]
  dict for {group number} $groups {
    puts $summary [format "  %-36s %4d" $group $number]
  }

  # Worst setup endpoint of each group at the slow corner, among those under
  # 1.5 ns, so that a round shows how near each kind of path stands
  set worst {}
  foreach end [ends_below setup 1.5 -corner slow] {
    set group [path_group $end]
    if {![dict exists $worst $group]} {
      dict set worst $group [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  puts $summary "worst setup at the slow corner, by group (under 1.5 ns):"
  dict for {group entry} $worst {
    puts $summary [format "  %-24s %7.3f  %s" $group {*}$entry]
  }
  close $summary
  list $count $failing
}
