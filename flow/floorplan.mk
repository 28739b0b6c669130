# Floorplan settings

# Die and core follow the synthesized area until the outline is frozen.
-include $(WORK_HOME)/size.mk

export MAKE_TRACKS = $(FLOW_SETTINGS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)macros.tcl

# The macro script sets its own keep-outs, and the stock halo would ring
# every macro with 40 um.
export MACRO_PLACE_HALO = 0 0

export PDN_TCL = $(FLOW_SETTINGS)pdn.tcl
