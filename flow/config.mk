# Yapok-FHT layout settings for OpenROAD-flow-scripts

# The level that the build's LEVEL names. The 160 MHz grade is the top
# yapok_fht in results of its own, and its constraints follow its clock.
LEVEL ?= yapok_fht
ifeq ($(LEVEL),yapok_fht_fast)
export DESIGN_NAME = yapok_fht
export SPEED_GRADE = fast
else
export DESIGN_NAME = $(LEVEL)
endif
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = ihp-sg13g2

FLOW_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS)..)

export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# Corners, with the SRAM views in both
export CORNERS = slow fast
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)

# Wire values for estimates, matched to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_SETTINGS)layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

export NUM_CORES ?= 8

include $(FLOW_SETTINGS)floorplan.mk
include $(FLOW_SETTINGS)place.mk
include $(FLOW_SETTINGS)cts.mk
include $(FLOW_SETTINGS)route.mk
