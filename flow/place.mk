# Placement settings

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)pins.tcl
ifeq ($(LEVEL),yapok_fht)
export PIN_PLAN = $(FLOW_SETTINGS)pins_release_1_0.txt
endif
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)place_repair.tcl

# Spares
# The groups are placed once the chains are stitched and the cells spread,
# and the revision code's partner ties once the cells are legal.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)revision_partners.tcl
