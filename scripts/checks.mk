# Own checks beside the sign-off, included after flow/flow.mk

CHECKS_BUILD := $(LEVEL_BUILD)/checks
# Results folder of the revision that the checks read
CHECK_RESULTS ?= $(FLOW_RESULTS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Layout stage that the checks read: 3_place until the final layout exists
CHECK_STAGE ?= 3_place
SCAN_NETLIST ?= $(CHECKS_BUILD)/netlist/$(CHECK_STAGE).v
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
XCHECK_NETLIST ?= $(CHECKS_BUILD)/netlist/$(CHECK_STAGE).v
TM2_GDS ?= $(CHECK_RESULTS)/6_final.gds
TM2_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
UTIL_DEF ?= $(CHECKS_BUILD)/def/$(CHECK_STAGE).def
RING_DEF ?= $(CHECK_RESULTS)/6_final.def

# Utilization target of the outline, judged on the routed layout
UTIL_TARGET := 53.0
UTIL_BAND := 0.5

# Kit models of the cells and SRAMs for the gate-level benches
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

# Check commands: netlist or layout first, then the report or work folder
GATE_BENCH = SIMULATE_GATES="$(SIMULATE_GATES)" GATE_MODELS="$(GATE_MODELS)"
run_scan_sim = $(GATE_BENCH) bash scripts/scan_shift.sh $(1) $(2) $(3)
run_xcheck = $(GATE_BENCH) bash scripts/xcheck.sh $(1) $(2)
run_tm2_spacing = $(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(1) --tech $(2)
run_ring_margin = python3 scripts/ring_margin.py $(1)
run_utilization = (mkdir -p $(dir $(2)); UTIL_DEF=$(1) UTIL_TARGET=$(UTIL_TARGET) UTIL_BAND=$(UTIL_BAND) \
	$(LAYOUT_RUN) scripts/utilization.tcl > $(2) 2>&1; status=$$?; \
	grep '^utilization: ' $(2) || tail -5 $(2); exit $$status)

.PHONY: own-checks scan-sim xcheck tm2-spacing utilization ring-margin own-checks-test

own-checks: scan-sim xcheck tm2-spacing utilization ring-margin

# Netlist and DEF of a saved stage, the netlist without fill and decap cells
$(CHECKS_BUILD)/netlist/%.v: $(CHECK_RESULTS)/%.odb flow/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS_BUILD)/def/%.def: $(CHECK_RESULTS)/%.odb flow/write_def.tcl
	mkdir -p $(dir $@)
	DEF_ODB=$< DEF_OUT=$@ $(LAYOUT_RUN) flow/write_def.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# Only the files that the build writes are made first, so that a missing
# input given on the command line fails in the check with its reason.
scan-sim: $(filter $(CHECKS_BUILD)/%,$(SCAN_NETLIST))
	@$(call run_scan_sim,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECKS_BUILD)/scan)

xcheck: $(filter $(CHECKS_BUILD)/%,$(XCHECK_NETLIST))
	@$(call run_xcheck,$(XCHECK_NETLIST),$(CHECKS_BUILD)/xcheck)

tm2-spacing:
	@$(call run_tm2_spacing,$(TM2_GDS),$(TM2_TECH))

utilization: $(filter $(CHECKS_BUILD)/%,$(UTIL_DEF))
	@$(call run_utilization,$(UTIL_DEF),$(CHECKS_BUILD)/utilization.log)

# Signal wires along the ring margin of the routed layout
ring-margin:
	@$(call run_ring_margin,$(RING_DEF))

# Bad inputs
# Each check must fail on the bad inputs of tests/cases/own and on faulty
# copies of the current netlist, and pass the near misses.
OWN_CASES := tests/cases/own
BAD_BUILD := $(CHECKS_BUILD)/bad
SWAP_LINKS := 1 200 4 400
UNRESET_PORT := reg_ack

define expect
	@echo "--- $(1)"
	@if $(3); then outcome=pass; else outcome=fail; fi; \
	  [ $$outcome = $(2) ] || { echo "own-checks-test: $(1) gave $$outcome, not $(2)"; exit 1; }
endef

own-checks-test: $(filter $(CHECKS_BUILD)/%,$(SCAN_NETLIST))
	mkdir -p $(BAD_BUILD)
	awk '$$1 == "chain" && $$2 == 3 { $$3-- } $$1 == "chain" && $$2 == 4 { $$3++ } { print }' $(SCAN_CHAINS) > $(BAD_BUILD)/lengths.txt
	python3 scripts/netlist_fault.py $(SCAN_NETLIST) $(BAD_BUILD)/swapped.v swap-scan $(SCAN_CHAINS) $(SWAP_LINKS)
	python3 scripts/netlist_fault.py $(SCAN_NETLIST) $(BAD_BUILD)/unreset.v drop-reset $(UNRESET_PORT)
	$(KLAYOUT_PYTHON) $(OWN_CASES)/draw_topmetal2.py $(BAD_BUILD)
	$(call expect,scan-sim with chain 3 listed one flop short and chain 4 one long,fail,$(call run_scan_sim,$(SCAN_NETLIST),$(BAD_BUILD)/lengths.txt,$(BAD_BUILD)/scan_lengths))
	$(call expect,scan-sim with two links swapped,fail,$(call run_scan_sim,$(BAD_BUILD)/swapped.v,$(SCAN_CHAINS),$(BAD_BUILD)/scan_swapped))
	$(call expect,xcheck with $(UNRESET_PORT) from a flop without reset,fail,$(call run_xcheck,$(BAD_BUILD)/unreset.v,$(BAD_BUILD)/xcheck_unreset))
	$(call expect,tm2-spacing on pairs that break TM2.bR,fail,$(call run_tm2_spacing,$(BAD_BUILD)/tm2_pair.gds,$(TM2_TECH)))
	$(call expect,tm2-spacing on near misses,pass,$(call run_tm2_spacing,$(BAD_BUILD)/tm2_near.gds,$(TM2_TECH)))
	$(call expect,tm2-spacing without a GDS,fail,$(call run_tm2_spacing,$(BAD_BUILD)/missing.gds,$(TM2_TECH)))
	$(call expect,tm2-spacing without a TopMetal2 layer,fail,$(call run_tm2_spacing,$(BAD_BUILD)/tm2_pair.gds,$(OWN_CASES)/no_topmetal2.lyp))
	$(call expect,utilization over the band,fail,$(call run_utilization,$(OWN_CASES)/util_over.def,$(BAD_BUILD)/util_over.log))
	$(call expect,utilization within the band,pass,$(call run_utilization,$(OWN_CASES)/util_within.def,$(BAD_BUILD)/util_within.log))
	$(call expect,ring-margin with a wire along the margin,fail,$(call run_ring_margin,$(OWN_CASES)/margin_along.def))
	$(call expect,ring-margin with a pin's stub and a short jog,pass,$(call run_ring_margin,$(OWN_CASES)/margin_stub.def))
	$(call expect,ring-margin without a DEF,fail,$(call run_ring_margin,$(BAD_BUILD)/missing.def))
	@echo "own-checks-test: every check failed its bad inputs and passed the near misses"
