# Routing and finishing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)global_reroute.tcl

# Antennas are repaired with diodes after global route and again after
# detailed route.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
# Signals stay on Metal1 to Metal5, since TopMetal1 carries the grid and
# TopMetal2 is left to the chip.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
	-droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# Fill
# Decap cells break rule M1.b next to some cells, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS merge
# The kit's SRAM layouts go into the merge beside the standard cells.
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
