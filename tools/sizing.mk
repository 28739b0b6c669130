# Sizing settings of laypnr, which the floorplan hook sources
export SIZING_TCL = $(PROJECT_ROOT)/tools/sizing.tcl
