# Nets that share a name with an instance
# A SPEF node such as NAME:3 is then read by OpenSTA as a pin of the
# instance, and the net's parasitics are dropped with only a warning.
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their name with an instance, such as [lrange $clashes 0 4]"
}
puts "name check: no net shares its name with an instance in [file tail $::env(HANDOFF_ODB)]"
