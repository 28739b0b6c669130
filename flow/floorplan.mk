# Floorplan settings

# Outlines
# Each core is sized for 53% utilization on the routed layout, and the plan
# derives the sizes. The ring margins are 42 sites at the sides and 5 rows at
# the ends, the nearest to 20 um that keep the core origin on the site, row
# and track grids.
ifeq ($(LEVEL),yapok_fht_dual)
# Sized once from the routed area of its first layouts and frozen: 4,398
# sites by 348 rows (2,111.04 x 1,315.44 um)
export DIE_AREA = 0 0 2151.36 1353.24
export CORE_AREA = 20.16 18.90 2131.20 1334.34
else ifeq ($(LEVEL),yapok_fht_fast)
# Sized from the routed area of its layout of release 1.6's RTL on release
# 1.5's outline, which lay over the band (run fix-1): 3,561 sites by 283 rows
# (1,709.28 x 1,069.74 um), the base's ring margins
export DIE_AREA = 0 0 1749.60 1107.54
export CORE_AREA = 20.16 18.90 1729.44 1088.64
else
# Frozen at RTL freeze: 3,510 sites by 279 rows (1,684.80 x 1,054.62 um)
export DIE_AREA = 0 0 1725.12 1092.42
export CORE_AREA = 20.16 18.90 1704.96 1073.52
endif

export MAKE_TRACKS = $(FLOW_SETTINGS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SETTINGS)revision_ties.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)scan_swap.tcl
include $(PROJECT_ROOT)/tools/sizing.mk
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)macros.tcl

# The macro script sets its own keep-outs, and the stock halo would ring
# every macro with 40 um.
export MACRO_PLACE_HALO = 0 0

export PDN_TCL = $(FLOW_SETTINGS)pdn.tcl
