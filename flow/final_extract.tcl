# Parasitics of the final layout for each corner, extracted as sign-off does
read_db $::env(RESULTS_DIR)/6_final.odb

# The platform's wire values leave 2 ohm on each cut in the database, so the
# kit's own figures are put back before extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_final_nominal.spef
write_spef $nominal

# Corner copies
# The rules hold one nominal model. Sign-off takes the kit's spread of
# capacitance by scaling the capacitance unit of one extraction, and each copy
# here does the same. Resistance stays nominal.
set file [open $nominal r]
set text [read $file]
close $file
if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text unit_line unit_value unit_name]} {
  error "no *C_UNIT line in $nominal"
}
foreach {corner spread} {slow 1.12 fast 0.88} {
  set scaled_line "*C_UNIT [expr {$unit_value * $spread}] $unit_name"
  set file [open $::env(RESULTS_DIR)/6_final_$corner.spef w]
  puts -nonewline $file [string map [list $unit_line $scaled_line] $text]
  close $file
  puts "parasitics $corner: capacitance x $spread, $::env(RESULTS_DIR)/6_final_$corner.spef"
}
