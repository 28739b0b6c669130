# Placement settings

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)pins.tcl
ifneq ($(filter yapok_fht yapok_fht_fast,$(LEVEL)),)
export PIN_PLAN = $(FLOW_SETTINGS)pins_release_1_0.txt
endif
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)place_repair.tcl

# SRAM tie-offs and spares
# The SRAMs' tied pins share tie cells, and the spare groups are placed, once
# the chains are stitched and the cells spread. The revision code's partner
# ties follow once the cells are legal.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)revision_partners.tcl
