# Setup and hold of an ECO database in one mode, from extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]

read_db $::env(MODE_ODB)
read_mode $::env(MODE_SDC) $::env(MODE_PARASITICS)
set mode [file rootname [file tail $::env(MODE_SDC)]]

set figures {}
foreach corner [dict keys $::corner_spread] {
  foreach {side delay} {setup max hold min} {
    dict set figures "$corner $side WNS" [worst_slack -$delay -corner $corner]
    dict set figures "$corner $side TNS" [total_negative_slack -$delay -corner $corner]
  }
}

set out [open $::env(MODE_REPORT) w]
dict for {name value} $figures {
  puts $out [format "mode %s %-16s %9.4f" $mode $name $value]
}
close $out

# Constraints as the layout resolves them, for the flow's own steps
if {[info exists ::env(MODE_WRITE_SDC)]} {
  write_sdc $::env(MODE_WRITE_SDC)
}

# Comparison with an earlier report, which no figure may fall below
# A picosecond is allowed for the rounding of the reports.
if {[info exists ::env(MODE_AGAINST)]} {
  set worse {}
  set in [open $::env(MODE_AGAINST) r]
  while {[gets $in line] >= 0} {
    if {![regexp {^mode \S+ (.+\S)\s+(\S+)$} $line -> name earlier]} continue
    set now [dict get $figures $name]
    if {$now < $earlier - 0.001} {
      lappend worse [format "%s %.4f, was %.4f" $name $now $earlier]
    }
  }
  close $in
  foreach line $worse {
    puts "FAIL mode $mode: $line"
  }
  if {[llength $worse]} {
    error "mode $mode is worse than in [file tail $::env(MODE_AGAINST)]"
  }
  puts "mode $mode: no figure worse than in [file tail $::env(MODE_AGAINST)]"
}
