# Parasitics of each corner for the hand-off

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
file mkdir $work_dir

# Copy of a SPEF file with every capacitance scaled and the unit set to 1 pF.
# A ground capacitance and a coupling both end with their value, so only the
# last word of each line in a *CAP section and of each *D_NET line changes.
proc scale_capacitance {source target factor} {
  set in [open $source r]
  set out [open $target w]
  set units {PF 1.0 FF 0.001}
  set section ""
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      *C_UNIT {
        set factor [expr {$factor * [lindex $words 1] * [dict get $units [string toupper [lindex $words 2]]]}]
        puts $out "*C_UNIT 1 PF"
        continue
      }
      *D_NET {
        set section ""
        puts $out "*D_NET [lindex $words 1] [format %.6g [expr {[lindex $words 2] * $factor}]]"
        continue
      }
      *CAP - *RES - *CONN - *END {
        set section [lindex $words 0]
      }
      default {
        if {$section eq "*CAP" && [llength $words] >= 3} {
          set value [format %.6g [expr {[lindex $words end] * $factor}]]
          puts $out [join [lreplace $words end end $value] " "]
          continue
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
}

# Corners
# The platform's rules are nominal only. The slow and fast corners take the
# kit's spread of capacitance (+12% and -12%), as the sign-off's own
# extraction does, and resistance stays nominal.
set spreads {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set nominal ""

# Files are named after the delivery, which is the cell's name but for the
# 160 MHz grade, whose views carry the level's name.
set prefix [[ord::get_db_block] getName]
if {[info exists ::env(HANDOFF_PREFIX)]} {
  set prefix $::env(HANDOFF_PREFIX)
}

# The sign-off's files are taken when they were extracted from this database,
# that is, after it was written.
foreach {corner spread} $spreads {
  set target $out_dir/${prefix}_$corner.spef
  set signoff_spef $::env(HANDOFF_SIGNOFF)/parasitics/$corner.spef
  if {[file exists $signoff_spef] && [file mtime $signoff_spef] > [file mtime $::env(HANDOFF_ODB)]} {
    puts "parasitics $corner: sign-off extraction $signoff_spef"
    scale_capacitance $signoff_spef $target 1.0
    continue
  }
  if {$nominal eq ""} {
    set nominal $work_dir/nominal.spef
    extract_parasitics -ext_model_file $rules {*}$::env(HANDOFF_EXTRACT_OPTIONS)
    write_spef $nominal
  }
  puts "parasitics $corner: own extraction, capacitance x $spread"
  scale_capacitance $nominal $target $spread
}
