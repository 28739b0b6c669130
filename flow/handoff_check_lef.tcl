# Layers and pins of the abstract, against the pin order file
# tclsh flow/handoff_check_lef.tcl LEF PINS

lassign $argv lef_file pins_file
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set failures {}

# Pin shapes and obstructions by layer
set pin ""
set in_obs 0
set layer ""
set shapes {}
set in [open $lef_file r]
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      dict set shapes $pin {}
    }
    OBS {
      set in_obs 1
    }
    LAYER {
      set layer [lindex $words 1]
      if {$layer eq "TopMetal2"} {
        lappend failures "TopMetal2 is used in [expr {$in_obs ? {the obstructions} : "pin $pin"}]"
      }
    }
    RECT - POLYGON {
      if {!$in_obs && $pin ne ""} {
        dict lappend shapes $pin $layer
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$in_obs && [llength $words] == 1} {
        set in_obs 0
      }
    }
  }
}
close $in

# Supply pins on TopMetal1 only
foreach supply {VDD VSS} {
  if {![dict exists $shapes $supply] || ![llength [dict get $shapes $supply]]} {
    lappend failures "supply pin $supply has no shape"
    continue
  }
  foreach layer [lsort -unique [dict get $shapes $supply]] {
    if {$layer ne $supply_layer} {
      lappend failures "supply pin $supply has a shape on $layer"
    }
  }
}

# Signal pins on Metal1 to Metal5, one for each pin of the database
set expected {}
set in [open $pins_file r]
while {[gets $in line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[string match #* $line] || [lindex $words 0] in {edge face}} continue
  lassign $words edge order name direction layer
  dict set expected $name $layer
}
close $in
dict for {name layer} $expected {
  if {![dict exists $shapes $name]} {
    lappend failures "pin $name is missing"
  } elseif {[lsort -unique [dict get $shapes $name]] ne [list $layer]} {
    lappend failures "pin $name is on [lsort -unique [dict get $shapes $name]], the database has $layer"
  } elseif {$layer ni $signal_layers} {
    lappend failures "pin $name is on $layer"
  }
}
dict for {name layers} $shapes {
  if {$name ni {VDD VSS} && ![dict exists $expected $name]} {
    lappend failures "pin $name is not in the database"
  }
}

foreach failure [lrange $failures 0 29] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "abstract check: [llength $failures] failures in [file tail $lef_file]"
  exit 1
}
puts "abstract check: [dict size $expected] signal pins and both supplies as planned in [file tail $lef_file]"
