# After the first global placement: the SRAM tie-offs in groups, then the
# spare cell groups
source [file join [file dirname [file normalize [info script]]] macro_ties.tcl]
source [file join [file dirname [file normalize [info script]]] spares.tcl]
