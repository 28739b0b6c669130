# Setup endpoints under a slack bound, by class, with the worst path of each
# class in full. Reads a saved stage with global-route or placement
# parasitics at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
if {[string match 5_* $::env(TIMING_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set bound [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]

# A port's name has no instance part.
proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc on_macro {pin} {
  if {[is_port $pin]} { return 0 }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  string match RM_IHPSG13_* $cell
}

proc on_gate {pin} {
  if {[is_port $pin]} { return 0 }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  string match *lgcp* $cell
}

# Class of a path, from its ends and clocks, in the order of the plan's list
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
    return crossing
  }
  if {[is_port $start] || [is_port $end]} { return port }
  if {[on_macro $start]} { return sram_read }
  if {[on_macro $end]} { return sram_address_data }
  if {[on_gate $end]} { return gate_enable }
  if {[string match *u_reg_file* $end_name] || [string match *u_reg_file* $start_name]} { return register_file }
  if {[string match *u_dwell_tracker* $end_name]} { return detector }
  if {[string match *u_nco_mixer* $end_name]} { return mixer }
  if {[regexp {u_(\w+)\.} $end_name -> unit]} {
    if {[regexp {^\w+\.u_(\w+)} [regsub {^g_channel\\?\[\d\\?\]\.u_channel\.} $end_name {}] -> inner]} {
      return other_$inner
    }
    return other_$unit
  }
  return other
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set counts [dict create]
set worst [dict create]
foreach path $paths {
  set class [path_class $path]
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class $path
  }
}

puts [format "classes: %d endpoints with setup slack under %.3f ns at the slow corner" [llength $paths] $bound]
puts [format "%-22s %9s %9s  %s" class endpoints worst "worst endpoint (startpoint)"]
dict for {class count} $counts {
  set path [dict get $worst $class]
  puts [format "%-22s %9d %9.3f  %s (%s)" $class $count [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

if {[info exists ::env(CLASS_LIST)]} {
  foreach path $paths {
    puts [format "endpoint %-22s %8.3f %s <- %s" [path_class $path] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

dict for {class path} $worst {
  puts "\nworst path of class $class"
  report_checks -path_delay max -corner slow -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {fanout cap slew} -digits 3
}
