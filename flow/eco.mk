# Timing ECO of the routed base database for the second stepping (145.6 MHz),
# included after flow/flow.mk

ECO_PERIOD := 6.868132
ECO_ROUNDS ?= 1
ECO_SETUP_MARGIN ?= 0.06
ECO_HOLD_MARGIN ?= 0.02

# The base database, and the work folder whose eco variant the rounds write
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_FLOW_BUILD ?= $(FLOW_BUILD)
ECO_RESULTS := $(ECO_FLOW_BUILD)/results/ihp-sg13g2/yapok_fht/eco
ECO_RECORDS := $(ECO_FLOW_BUILD)/reports/ihp-sg13g2/yapok_fht/eco
ECO_LOGS := $(ECO_FLOW_BUILD)/logs/ihp-sg13g2/yapok_fht/eco
ECO_STAMPS := $(ECO_FLOW_BUILD)/stamps
ECO_ROUND_LIST := $(shell seq 1 $(ECO_ROUNDS))
ECO_LAST := $(ECO_RESULTS)/eco_round_$(ECO_ROUNDS)

include tools/eco.mk

ECO_MAKE = $(ORFS_MAKE) FLOW_VARIANT=eco WORK_HOME=$(abspath $(ECO_FLOW_BUILD))
ECO_ENV = CORE_PERIOD=$(ECO_PERIOD) ECO_SDC=$(abspath constraints/func.sdc) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" ECO_SIZING="$(ECO_SIZING)"

# One script under the flow's settings, with its log kept: $(call eco_run,SCRIPT,LOG)
eco_run = $(ECO_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null 2>&1 \
	|| { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }

# Timing of one mode: $(call eco_mode,ODB,PARASITICS,SDC,REPORT,LOG), with
# any other MODE_ variable in front
eco_mode = MODE_ODB=$(abspath $(1)) MODE_PARASITICS=$(abspath $(2)) MODE_SDC=$(abspath $(3)) \
	MODE_REPORT=$(abspath $(4)) $(ECO_ENV) $(call eco_run,flow/eco_mode.tcl,$(5))

.PHONY: eco eco-frozen eco-changes

# The ECO's sign-off reads the design with core_clk at the new period, so
# that its bench and power workload run at the clock that it signs off.
ECO_DESIGN := build/eco/design.json

$(ECO_DESIGN): design.json flow/eco.mk
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  [clock.update(period_ns=$(ECO_PERIOD), target_ns=$(ECO_PERIOD)) for clock in design["clocks"] if clock["port"] == "core_clk"]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=1)' $@

eco: $(ECO_RESULTS)/6_final.gds $(ECO_RECORDS)/rounds.txt

# Base database and settings, by content
# Any change to either starts the ECO again from the base.
ECO_SETTINGS := flow/eco.mk tools/eco.mk tools/eco_equivalence.sh flow/eco_round.tcl flow/eco_timing.tcl \
	flow/eco_mode.tcl flow/config.mk flow/route.mk $(wildcard flow/layer_rc.tcl) \
	constraints/func.sdc constraints/flow.sdc constraints/shift.sdc

$(ECO_STAMPS)/eco.sum: FORCE | $(ECO_BASE_RESULTS)/6_final.odb
	@mkdir -p $(ECO_STAMPS)
	@echo "period $(ECO_PERIOD), $(ECO_ROUNDS) rounds, margins $(ECO_SETUP_MARGIN) and $(ECO_HOLD_MARGIN)" > $(ECO_STAMPS)/eco.values
	$(call content_stamp,$(ECO_BASE_RESULTS)/6_final.odb $(ECO_SETTINGS) $(ECO_STAMPS)/eco.values)

$(ECO_RESULTS)/eco_round_0.odb: $(ECO_STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) $(ECO_RECORDS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_RECORDS) $(ECO_LOGS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $@

# Rounds
# Each round starts from the one before, and round 0 is the base.
define eco_round
$(ECO_RESULTS)/eco_round_$(1).odb: $(ECO_RESULTS)/eco_round_$(2).odb
	rm -rf $(ECO_RECORDS)/round_$(1)
	ECO_INPUT=$$(abspath $$<) ECO_OUTPUT=$$(abspath $$@) ECO_RECORD=$$(abspath $(ECO_RECORDS)/round_$(1)) \
	  $$(ECO_ENV) $$(call eco_run,flow/eco_round.tcl,eco_round_$(1))
	cat $(ECO_RECORDS)/round_$(1)/summary.txt
endef
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

# Netlist of a round, and its proof against the base netlist
$(ECO_RESULTS)/eco_round_%.v: $(ECO_RESULTS)/eco_round_%.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(ECO_RECORDS)/round_%/equivalence.txt: $(ECO_RESULTS)/eco_round_%.v $(ECO_RESULTS)/eco_round_0.v
	$(call prove_netlists_equal,$(ECO_RESULTS)/eco_round_0.v,$<,$(ECO_RECORDS)/round_$*/equivalence) > $@.log 2>&1 \
	  || { cat $@.log; echo "eco: round $* is not proved equal to the base netlist"; exit 1; }
	echo "equivalence: proved equal to the base netlist, registers paired by name, scan included" > $@

# Scan shift timing, which no round may make worse than the base's
$(ECO_RECORDS)/base_shift.txt: $(ECO_RESULTS)/eco_round_1.odb
	$(call eco_mode,$(ECO_RESULTS)/eco_round_0.odb,$(ECO_RECORDS)/round_1/parasitics_before,constraints/shift.sdc,$@.new,eco_base_shift)
	mv $@.new $@

$(ECO_RECORDS)/round_%/shift.txt: $(ECO_RESULTS)/eco_round_%.odb $(ECO_RECORDS)/base_shift.txt
	MODE_AGAINST=$(abspath $(ECO_RECORDS)/base_shift.txt) \
	  $(call eco_mode,$<,$(ECO_RECORDS)/round_$*/parasitics_after,constraints/shift.sdc,$@.new,eco_round_$*_shift)
	mv $@.new $@

# Record of each round, and of all of them
$(ECO_RECORDS)/records/round_%.txt: $(ECO_RECORDS)/round_%/shift.txt $(ECO_RECORDS)/round_%/equivalence.txt
	mkdir -p $(dir $@)
	{ echo "ECO round $*"; cat $(ECO_RECORDS)/round_$*/summary.txt; \
	  echo "shift mode, against the base"; cat $(ECO_RECORDS)/round_$*/shift.txt; \
	  cat $(ECO_RECORDS)/round_$*/equivalence.txt; } > $@

ECO_ROUND_RECORDS := $(foreach round,$(ECO_ROUND_LIST),$(ECO_RECORDS)/records/round_$(round).txt)

$(ECO_RECORDS)/rounds.txt: $(ECO_ROUND_RECORDS)
	cat $^ > $@

.SECONDARY: $(foreach round,0 $(ECO_ROUND_LIST),$(ECO_RESULTS)/eco_round_$(round).v) \
	$(foreach round,$(ECO_ROUND_LIST),$(ECO_RECORDS)/round_$(round)/equivalence.txt $(ECO_RECORDS)/round_$(round)/shift.txt) \
	$(ECO_ROUND_RECORDS)

# The last round as the eco variant's filled database
# Its constraints are the flow's, at the new period, as the layout resolves
# them, so that the stock final report and GDS merge run as for the base.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAST).odb $(ECO_RECORDS)/rounds.txt
	@grep -q '^result  met' $(ECO_RECORDS)/round_$(ECO_ROUNDS)/summary.txt \
	  || { cat $(ECO_RECORDS)/round_$(ECO_ROUNDS)/summary.txt; echo "eco: the last round does not meet timing"; exit 1; }
	MODE_WRITE_SDC=$(abspath $(ECO_RESULTS)/6_1_fill.sdc) \
	  $(call eco_mode,$<,$(ECO_RECORDS)/round_$(ECO_ROUNDS)/parasitics_after,constraints/flow.sdc,$(ECO_RECORDS)/flow_mode.txt,eco_flow_sdc)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

$(ECO_RESULTS)/6_1_fill.sdc: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_final.sdc do-6_report > $(ECO_LOGS)/6_report.out 2>&1 || { tail -20 $(ECO_LOGS)/6_report.out; exit 1; }

# The final report writes these beside the database.
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc: $(ECO_RESULTS)/6_final.odb
	@test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds > $(ECO_LOGS)/gds.out 2>&1 || { tail -20 $(ECO_LOGS)/gds.out; exit 1; }

# SRAM placement and power grid against the base
$(ECO_RECORDS)/frozen_base.txt: $(ECO_RESULTS)/eco_round_0.odb scripts/check_frozen.tcl
	FROZEN_ODB=$< FROZEN_OUT=$@ $(LAYOUT_RUN) scripts/check_frozen.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

eco-frozen: $(ECO_RECORDS)/frozen_base.txt $(ECO_RESULTS)/6_final.odb
	FROZEN_ODB=$(ECO_RESULTS)/6_final.odb FROZEN_OUT=$(ECO_RECORDS)/frozen_eco.txt FROZEN_AGAINST=$< \
	  $(LAYOUT_RUN) scripts/check_frozen.tcl > $(ECO_RECORDS)/frozen_eco.log 2>&1; status=$$?; \
	  grep '^frozen' $(ECO_RECORDS)/frozen_eco.log; exit $$status

# Changed instances against the base, from the ECO sign-off's frozen figures
ECO_SIGNOFF ?= build/signoff-eco
ECO_BASE_SIGNOFF ?= build/signoff-full

eco-changes:
	python3 scripts/eco_changes.py $(ECO_SIGNOFF)/report.json $(ECO_BASE_SIGNOFF)/report.json \
	  $(ECO_BASE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def
