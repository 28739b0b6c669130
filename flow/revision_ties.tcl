# Revision code ties held as they are

# The floorplan step's tie repair gives each tie load a new tie cell named
# after the load and removes the old one, so the revision code would lose its
# own cells. Each of them has one load, and a tie under dont_touch keeps it.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.g_(low|high)\.u_tie$} [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 8} {
  error "expected the 8 tie cells of the revision code, found [llength $revision_ties]"
}
foreach tie $revision_ties {
  $tie setDoNotTouch 1
}
