# Layout flow from synthesis to GDS

# Level
# The released block yapok_fht builds in build/, and the two-carrier
# derivative yapok_fht_dual and the 160 MHz grade yapok_fht_fast in folders of
# their own. One set of scripts serves every level, and they read the channel
# count from the design. Stepping A1 is only synthesized here: its layout is
# the metal change on the A0 base.
LEVEL ?= yapok_fht
export LEVEL

ifeq ($(LEVEL),yapok_fht)
LEVEL_BUILD := build
DESIGN_JSON := design.json
else ifeq ($(LEVEL),yapok_fht_dual)
LEVEL_BUILD := build/yapok_fht_dual
DESIGN_JSON := design_dual.json
else ifeq ($(LEVEL),yapok_fht_a1)
LEVEL_BUILD := build/yapok_fht_a1
DESIGN_JSON := design_a1.json
else ifeq ($(LEVEL),yapok_fht_fast)
LEVEL_BUILD := build/yapok_fht_fast
DESIGN_JSON := design_fast.json
else
$(error LEVEL is yapok_fht, yapok_fht_a1, yapok_fht_dual or yapok_fht_fast, not $(LEVEL))
endif

FLOW_BUILD := $(LEVEL_BUILD)/flow
SYNTH_BUILD := $(LEVEL_BUILD)/synth
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/$(LEVEL)/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/$(LEVEL)/base
TOP_MODULE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
SYNTH_NETLIST := $(SYNTH_BUILD)/$(TOP_MODULE).v

include tools/tools.mk

# RTL and defines as the level's design file lists them
# Both are set here for the level alone and never taken from the caller, so a
# nested make of another level (stepping A1 from the A0 build) synthesizes
# with its own defines.
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
override RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
unexport RTL_DEFINES

# Speed grade, which the constraints read
ifeq ($(LEVEL),yapok_fht_fast)
export SPEED_GRADE := fast
else
override SPEED_GRADE :=
unexport SPEED_GRADE
endif

# Revision code that the level's netlist must carry
ifeq ($(LEVEL),yapok_fht)
LEVEL_REVISION := A0
else
LEVEL_REVISION := A1
endif

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp is rewritten only when the hash of its inputs differs.
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(1) > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place place-timing flow-ci check-floorplan early placed-image power-sources FORCE
.PHONY: route route-reports routed-image spares-image check-floorplan-final signoff
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)

# The defines that synthesis is given are part of the stamp, so a netlist
# built with other defines is never kept.
$(FLOW_STAMPS)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) lists none"; exit 1; }
	@mkdir -p $(FLOW_STAMPS)
	@echo "level $(LEVEL) defines $(RTL_DEFINES) revision $(LEVEL_REVISION) grade $(SPEED_GRADE)" > $(FLOW_STAMPS)/synth.values
	$(call content_stamp,$(RTL_FILES) $(DESIGN_JSON) $(FLOW_STAMPS)/synth.values tools/synth.tcl constraints/flow.sdc constraints/func.sdc scripts/check_revision.py)

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sum
	RTL_DEFINES="$(RTL_DEFINES)" $(SYNTHESIZE) $(SYNTH_BUILD) $(TOP_MODULE) constraints/flow.sdc $(RTL_FILES) > $(SYNTH_BUILD).log 2>&1 || { tail -20 $(SYNTH_BUILD).log; exit 1; }
	python3 scripts/check_revision.py $@ $(LEVEL_REVISION) || { mv $@ $@.wrong; exit 1; }

# Netlist into the flow
$(FLOW_STAMPS)/1_synth.sum: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) constraints/flow.sdc constraints/func.sdc flow/config.mk)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/1_synth.sum
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/flow.sdc)" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth

# One step of the stock flow ($(1) step, $(2) the results it starts from, $(3) its own inputs)
define flow_step
$(FLOW_STAMPS)/$(1).sum: FORCE | $(2)
	$$(call content_stamp,$(2) $(3) flow/config.mk flow/layer_rc.tcl)

$(FLOW_RESULTS)/$(1).odb: $(FLOW_STAMPS)/$(1).sum
	$$(ORFS_MAKE) do-$(1)
endef

FLOORPLAN_SETTINGS := flow/floorplan.mk tools/sizing.mk tools/sizing.tcl
PLACE_SETTINGS := flow/place.mk

$(eval $(call flow_step,2_1_floorplan,$(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc,$(FLOORPLAN_SETTINGS) flow/tracks.tcl flow/fastroute.tcl flow/revision_ties.tcl flow/scan_swap.tcl))
$(eval $(call flow_step,2_2_floorplan_macro,$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_1_floorplan.sdc,$(FLOORPLAN_SETTINGS) flow/macros.tcl))
$(eval $(call flow_step,2_3_floorplan_tapcell,$(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_RESULTS)/2_1_floorplan.sdc,$(FLOORPLAN_SETTINGS)))
$(eval $(call flow_step,2_4_floorplan_pdn,$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_RESULTS)/2_1_floorplan.sdc,$(FLOORPLAN_SETTINGS) flow/pdn.tcl))
$(eval $(call flow_step,3_1_place_gp_skip_io,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc,$(PLACE_SETTINGS) flow/scan_stitch.tcl))
$(eval $(call flow_step,3_2_place_iop,$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/2_floorplan.sdc,$(PLACE_SETTINGS) flow/pins.tcl flow/pins_release_1_0.txt))
$(eval $(call flow_step,3_3_place_gp,$(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_RESULTS)/2_floorplan.sdc,$(PLACE_SETTINGS) flow/global_place.tcl flow/macro_ties.tcl flow/spares.tcl))
$(eval $(call flow_step,3_4_place_resized,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc,$(PLACE_SETTINGS) flow/place_repair.tcl))
$(eval $(call flow_step,3_5_place_dp,$(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/2_floorplan.sdc,$(PLACE_SETTINGS) flow/revision_partners.tcl))

# Results that a step writes beside its database
$(FLOW_RESULTS)/1_synth.sdc: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/2_1_floorplan.sdc: $(FLOW_RESULTS)/2_1_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.sdc: $(FLOW_RESULTS)/2_floorplan.odb

# Floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_MAKE) do-2_floorplan do-2_floorplan.sdc

# Supply feed points for the sign-off configuration
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	@SOURCES_ODB=$< $(LAYOUT_RUN) flow/power_sources.tcl | sed -n '/^\[power\]/,$$p'

# Placement
place: $(FLOW_RESULTS)/3_place.def place-timing placed-image

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(ORFS_MAKE) do-3_place do-3_place.sdc

%.def: %.odb
	DEF_ODB=$< DEF_OUT=$@ $(LAYOUT_RUN) flow/write_def.tcl

place-timing: $(FLOW_BUILD)/3_place_timing.txt

$(FLOW_BUILD)/3_place_timing.txt: $(FLOW_RESULTS)/3_place.odb flow/report_timing.tcl
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) TIMING_STAGE=3_place > $@.log 2>&1
	sed -n '/^corner slow/,$$p' $@.log > $@
	head -20 $@

placed-image: $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/placed.png: $(FLOW_RESULTS)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

# Clock tree
CTS_SETTINGS := flow/cts.mk tools/clock_tree.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_arrival.tcl constraints/flow.sdc constraints/func.sdc

$(eval $(call flow_step,4_1_cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc,$(CTS_SETTINGS)))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS_MAKE) do-4_cts

$(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_1_cts.odb

# Routing
ROUTE_SETTINGS := flow/route.mk

$(eval $(call flow_step,5_1_grt,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc,$(ROUTE_SETTINGS) flow/global_route.tcl flow/ring_margin.tcl flow/global_reroute.tcl))
$(eval $(call flow_step,5_2_route,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc,$(ROUTE_SETTINGS)))
$(eval $(call flow_step,5_3_fillcell,$(FLOW_RESULTS)/5_2_route.odb,$(ROUTE_SETTINGS)))

$(FLOW_RESULTS)/5_1_grt.sdc: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS_MAKE) do-5_route do-5_route.sdc

# Final database, DEF, netlist, parasitics and GDS
$(eval $(call flow_step,6_1_fill,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc,$(ROUTE_SETTINGS)))

$(FLOW_RESULTS)/5_route.sdc: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report

# The final report writes these beside the database, and its DEF leaves out
# the routing obstructions, so the DEF rule above must not rewrite it.
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.odb
	@test -f $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS_MAKE) do-gds

# Routed layout and its reports
# Each report is kept only once its check has passed, so a failed check runs
# again on the next call.
FINAL_SPEF := $(FLOW_RESULTS)/6_final_slow.spef $(FLOW_RESULTS)/6_final_fast.spef
FINAL_REPORTS := $(FLOW_BUILD)/6_final_clocks.txt $(FLOW_BUILD)/6_final_timing_func.txt $(FLOW_BUILD)/6_final_timing_shift.txt \
	$(FLOW_BUILD)/6_final_area.txt $(FLOW_BUILD)/6_final_drc.txt

route: $(FLOW_RESULTS)/6_final.gds $(FINAL_REPORTS) routed-image spares-image

route-reports: $(FINAL_REPORTS)

$(FLOW_BUILD)/6_final_clocks.txt: $(FLOW_RESULTS)/6_final.odb $(FINAL_SPEF) flow/check_clocks.tcl flow/clock_arrival.tcl
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/check_clocks.tcl) TIMING_STAGE=6_final > $@.log 2>&1 || true
	sed -n '/^clock  *corner/,$$p' $@.log > $@.new
	cat $@.new
	grep -q '^clock check: passed' $@.new
	mv $@.new $@

# Final timing as sign-off reads it
# One extraction with the kit's via resistance, a copy of it for each corner
# with its capacitance spread, and each mode and corner in a session of its own
$(FINAL_SPEF) &: $(FLOW_RESULTS)/6_final.odb flow/final_extract.tcl
	rm -f $(FINAL_SPEF)
	$(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/final_extract.tcl) > $(FLOW_BUILD)/6_final_extract.log 2>&1
	test -s $(FLOW_RESULTS)/6_final_slow.spef -a -s $(FLOW_RESULTS)/6_final_fast.spef || { tail -20 $(FLOW_BUILD)/6_final_extract.log; exit 1; }

$(FLOW_BUILD)/6_final_timing_%.txt: $(FINAL_SPEF) flow/final_timing.tcl constraints/%.sdc
	for corner in slow fast; do \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/final_timing.tcl) FINAL_CORNER=$$corner MODE_SDC=$(abspath constraints/$*.sdc); \
	done > $@.log 2>&1 || true
	grep '^final ' $@.log > $@.new
	cat $@.new
	test `grep -c ' setup WNS .* hold WNS ' $@.new` -eq 2
	test $* != func || test `grep -c ' gate enables ' $@.new` -eq 2
	test `grep -c ' clock pins ' $@.new` -eq 2
	mv $@.new $@

$(FLOW_BUILD)/6_final_area.txt: $(FLOW_RESULTS)/6_final.odb flow/report_area.tcl
	AREA_ODB=$< $(LAYOUT_RUN) flow/report_area.tcl | grep '^area:' > $@.new
	cat $@.new
	mv $@.new $@

# Violations that the router left, counted from its own report
$(FLOW_BUILD)/6_final_drc.txt: $(FLOW_RESULTS)/6_final.odb
	test -f $(FLOW_REPORTS)/5_route_drc.rpt
	echo "router: `grep -c 'violation type' $(FLOW_REPORTS)/5_route_drc.rpt || true` violations left" > $@.new
	cat $@.new
	mv $@.new $@

# Final layout timed at 145.6 MHz, a measurement with no floor
.PHONY: timing-145
timing-145: $(FLOW_BUILD)/6_final_timing_145.txt

$(FLOW_BUILD)/6_final_timing_145.txt: $(FINAL_SPEF) flow/timing_145.tcl flow/eco_timing.tcl constraints/func.sdc
	CORE_PERIOD=6.868132 MODE_SDC=$(abspath constraints/func.sdc) \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(abspath flow/timing_145.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -q '^timing at core_clk 6.868' $@.log
	cp $(FLOW_REPORTS)/timing_145/func.txt $@
	cat $@

routed-image: $(FLOW_BUILD)/routed.png

$(FLOW_BUILD)/routed.png: $(FLOW_RESULTS)/6_final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl

# Spare cells marked on the routed layout
spares-image: $(FLOW_BUILD)/spares.png

$(FLOW_BUILD)/spares.png: $(FLOW_RESULTS)/6_final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_OUT=$@ IMAGE_SPARES=1 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl

check-floorplan-final: $(FLOW_RESULTS)/6_final.def
	CHECK_DEF=$< CHECK_UTIL_MIN=52.5 CHECK_UTIL_MAX=53.5 $(LAYOUT_RUN) scripts/check_floorplan.tcl

# Synthesis through global placement for CI, and the checks on that placement
flow-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_SDC=constraints/flow.sdc CHECK_ENDPOINTS=1 $(LAYOUT_RUN) flow/ci_check.tcl
	CHECK_ODB=$< CHECK_SDC=constraints/func.sdc CHECK_ENDPOINTS=0 $(LAYOUT_RUN) flow/ci_check.tcl
	CHECK_ODB=$< CHECK_SDC=constraints/shift.sdc CHECK_ENDPOINTS=0 $(LAYOUT_RUN) flow/ci_check.tcl

# Floorplan and scan plan on the placed layout
check-floorplan: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl

# Constraints and taps on the placed layout
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/$(LEVEL).toml --early $< --out $(LEVEL_BUILD)/signoff-early
