# Stepping A1: the metal-only change on the routed A0 base, included after
# flow/eco.mk

# The routed A0 base, and the work folder whose a1 variant the change writes
A1_BASE_RESULTS ?= build/flow/results/ihp-sg13g2/yapok_fht/base
A1_FLOW_BUILD ?= build/yapok_fht_a1/flow
A1_RESULTS := $(A1_FLOW_BUILD)/results/ihp-sg13g2/yapok_fht/a1
A1_RECORDS := $(A1_FLOW_BUILD)/reports/ihp-sg13g2/yapok_fht/a1
A1_LOGS := $(A1_FLOW_BUILD)/logs/ihp-sg13g2/yapok_fht/a1
A1_STAMPS := $(A1_FLOW_BUILD)/stamps
A1_SYNTH := build/yapok_fht_a1/synth/yapok_fht.v
A1_THREADS ?= 4

# The layout tool's own options for the stage. A missing file stops only
# this stage, not the rest of the build.
-include tools/a1.mk

# The stock flow on the a1 variant, which keeps the released block's name
A1_MAKE = $(ORFS_MAKE) LEVEL=yapok_fht FLOW_VARIANT=a1 WORK_HOME=$(abspath $(A1_FLOW_BUILD)) NUM_CORES=$(A1_THREADS)

# One script under the flow's settings, with its log kept: $(call a1_run,SCRIPT,LOG)
a1_run = $(A1_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) > /dev/null 2>&1 \
	|| { tail -20 $(A1_LOGS)/$(2).log; exit 1; }

# Timing of one mode at 140 MHz: $(call a1_mode,ODB,PARASITICS,SDC,REPORT,LOG)
a1_mode = MODE_ODB=$(abspath $(1)) MODE_PARASITICS=$(abspath $(2)) MODE_SDC=$(abspath $(3)) \
	MODE_REPORT=$(abspath $(4)) $(call a1_run,flow/eco_mode.tcl,$(5))

.PHONY: a1 a1-compare-test

a1: $(A1_RESULTS)/6_final.gds $(A1_RECORDS)/record.txt

# Base database and settings, by content
# Any change to either starts the stepping again from the base.
A1_SETTINGS := flow/a1.mk tools/a1.mk flow/a1_patch.tcl flow/eco_timing.tcl flow/eco_mode.tcl \
	flow/config.mk flow/route.mk $(wildcard flow/layer_rc.tcl) constraints/func.sdc constraints/shift.sdc

$(A1_STAMPS)/a1.sum: FORCE | $(A1_BASE_RESULTS)/6_final.odb
	@test -n "$(filter %tools/a1.mk,$(MAKEFILE_LIST))" || { echo "a1: tools/a1.mk is missing"; exit 1; }
	@mkdir -p $(A1_STAMPS)
	@echo "route options $(A1_ROUTE_OPTIONS)" > $(A1_STAMPS)/a1.values
	$(call content_stamp,$(A1_BASE_RESULTS)/6_final.odb $(A1_BASE_RESULTS)/6_final.def $(A1_BASE_RESULTS)/6_final.sdc \
	  $(A1_SETTINGS) $(A1_STAMPS)/a1.values)

# The base is copied into the stepping's folder, so that the change and its
# checks read one A0 even while A0 is being built again. Its DEF is the
# reference of the metal-only check.
$(A1_RESULTS)/a1_base.odb: $(A1_STAMPS)/a1.sum
	rm -rf $(A1_RESULTS) $(A1_RECORDS) $(A1_LOGS)
	mkdir -p $(A1_RESULTS) $(A1_RECORDS) $(A1_LOGS)
	cp $(A1_BASE_RESULTS)/6_final.def $(A1_RESULTS)/a1_base.def
	cp $(A1_BASE_RESULTS)/6_final.sdc $(A1_RESULTS)/a1_base.sdc
	cp $(A1_BASE_RESULTS)/6_final.odb $@
	cd $(A1_RESULTS) && sha256sum a1_base.odb a1_base.def a1_base.sdc > $(abspath $(A1_RECORDS))/base.sha256

$(A1_RESULTS)/a1_base.def $(A1_RESULTS)/a1_base.sdc: $(A1_RESULTS)/a1_base.odb
	@test -f $@

# The change, with the timing before and after it
$(A1_RESULTS)/a1.odb: $(A1_RESULTS)/a1_base.odb
	rm -rf $(A1_RECORDS)/patch
	A1_INPUT=$(abspath $<) A1_OUTPUT=$(abspath $@) A1_RECORD=$(abspath $(A1_RECORDS)/patch) \
	  A1_SDC=$(abspath constraints/func.sdc) A1_ROUTE_OPTIONS="$(A1_ROUTE_OPTIONS)" \
	  $(call a1_run,flow/a1_patch.tcl,a1_patch)
	cat $(A1_RECORDS)/patch/summary.txt

$(A1_RECORDS)/patch/summary.txt $(A1_RECORDS)/patch/nets.tsv: $(A1_RESULTS)/a1.odb
	@test -f $@

# The changed database as the a1 variant's filled one
# The constraints are the base's, since A1 keeps its clocks and ports.
$(A1_RESULTS)/6_1_fill.odb: $(A1_RESULTS)/a1.odb $(A1_RESULTS)/a1_base.sdc
	cp $(A1_RESULTS)/a1_base.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(A1_RESULTS)/a1_base.sdc $(A1_RESULTS)/5_route.sdc
	cp $< $@

$(A1_RESULTS)/6_1_fill.sdc: $(A1_RESULTS)/6_1_fill.odb

$(A1_RESULTS)/6_final.odb: $(A1_RESULTS)/6_1_fill.odb
	$(A1_MAKE) do-6_final.sdc do-6_report > $(A1_LOGS)/6_report.out 2>&1 || { tail -20 $(A1_LOGS)/6_report.out; exit 1; }

# The final report writes these beside the database.
$(A1_RESULTS)/6_final.def $(A1_RESULTS)/6_final.v $(A1_RESULTS)/6_final.spef $(A1_RESULTS)/6_final.sdc: $(A1_RESULTS)/6_final.odb
	@test -f $@

$(A1_RESULTS)/6_final.gds: $(A1_RESULTS)/6_final.def
	$(A1_MAKE) do-gds > $(A1_LOGS)/gds.out 2>&1 || { tail -20 $(A1_LOGS)/gds.out; exit 1; }

# Metal-only check: components, pins, grid, die and rows as in the base,
# and the layers of every net whose wiring changed
A1_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

$(A1_RECORDS)/layers.txt: $(A1_RESULTS)/6_final.def $(A1_RESULTS)/a1_base.def $(A1_RECORDS)/patch/nets.tsv scripts/compare_def.py
	python3 scripts/compare_def.py $(A1_RESULTS)/a1_base.def $< --lef $(A1_TECH_LEF) \
	  --changed $(A1_RECORDS)/patch/nets.tsv > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The check must fail on a copy of the A1 DEF with one spare moved by a site.
a1-compare-test: $(A1_RESULTS)/6_final.def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(- spare_\S+ \S+ \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1), end="")' \
	  $< > $(A1_RESULTS)/a1_moved_spare.def
	$(call expect,metal-only check of a DEF with one spare moved,fail,python3 scripts/compare_def.py $(A1_RESULTS)/a1_base.def $(A1_RESULTS)/a1_moved_spare.def --lef $(A1_TECH_LEF))

# Setup and hold in both modes at both corners, before and after the change
$(A1_RECORDS)/%_before.txt: $(A1_RESULTS)/a1.odb
	$(call a1_mode,$(A1_RESULTS)/a1_base.odb,$(A1_RECORDS)/patch/parasitics_before,constraints/$*.sdc,$@.new,a1_$*_before)
	mv $@.new $@

$(A1_RECORDS)/%_after.txt: $(A1_RESULTS)/a1.odb
	$(call a1_mode,$<,$(A1_RECORDS)/patch/parasitics_after,constraints/$*.sdc,$@.new,a1_$*_after)
	mv $@.new $@

A1_MODE_REPORTS := $(foreach mode,func shift,$(A1_RECORDS)/$(mode)_before.txt $(A1_RECORDS)/$(mode)_after.txt)

$(A1_RECORDS)/timing.txt: $(A1_MODE_REPORTS)
	{ printf '%-6s %-6s %-6s %-4s %9s %9s\n' mode corner check kind before after; \
	  for mode in func shift; do \
	    paste $(A1_RECORDS)/$${mode}_before.txt $(A1_RECORDS)/$${mode}_after.txt \
	      | awk '{ printf "%-6s %-6s %-6s %-4s %9s %9s\n", $$2, $$3, $$4, $$5, $$6, $$12 }'; \
	  done; } > $@.new
	awk 'NR > 1 && $$4 == "WNS" && $$6 < 0 { failing = 1 } END { exit failing }' $@.new \
	  || { cat $@.new; echo "a1: negative slack after the change"; exit 1; }
	mv $@.new $@

.SECONDARY: $(A1_MODE_REPORTS)

# Netlist of the layout, and its proofs
# It must be proved equal to the A1 RTL. Against the A0 RTL the proof must
# find a difference, which shows that it sees the change.
$(A1_RESULTS)/a1.v: $(A1_RESULTS)/6_final.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

ifneq ($(LEVEL),yapok_fht_a1)
$(A1_SYNTH): FORCE
	$(MAKE) --no-print-directory synth LEVEL=yapok_fht_a1
endif

$(A1_RECORDS)/proof_a1.txt: LEVEL := yapok_fht
$(A1_RECORDS)/proof_a1.txt: DESIGN_JSON := design_a1.json
$(A1_RECORDS)/proof_a1.txt: $(A1_RESULTS)/a1.v $(A1_SYNTH)
	$(call prove_equal,$<,$(A1_FLOW_BUILD)/proof_a1) > $@.log 2>&1 \
	  || { cat $@.log; echo "a1: the layout netlist is not proved equal to the A1 RTL"; exit 1; }
	echo "A1 RTL ($(DESIGN_JSON)): proved equal" > $@

$(A1_RECORDS)/proof_a0.txt: LEVEL := yapok_fht
$(A1_RECORDS)/proof_a0.txt: DESIGN_JSON := design.json
$(A1_RECORDS)/proof_a0.txt: $(A1_RESULTS)/a1.v $(A1_SYNTH)
	$(call prove_equal,$<,$(A1_FLOW_BUILD)/proof_a0) > $@.log 2>&1; status=$$?; \
	  test $$status -eq $(PROOF_DIFFERS) || { cat $@.log; echo "a1: the proof against the A0 RTL ended with $$status, not with a difference"; exit 1; }
	echo "A0 RTL ($(DESIGN_JSON)): proved different, as it must be" > $@

# Record of the stepping
A1_PARTS := $(A1_RECORDS)/patch/summary.txt $(A1_RECORDS)/layers.txt $(A1_RECORDS)/timing.txt \
	$(A1_RECORDS)/proof_a1.txt $(A1_RECORDS)/proof_a0.txt

$(A1_RECORDS)/record.txt: $(A1_PARTS)
	{ echo "Stepping A1 on the routed A0 base"; cat $(A1_RECORDS)/base.sha256; echo; \
	  cat $(A1_RECORDS)/patch/summary.txt; echo; \
	  echo "objects of the change"; cat $(A1_RECORDS)/patch/objects.txt; echo; \
	  echo "spares used"; column -t -s '	' $(A1_RECORDS)/patch/spares.tsv; echo; \
	  echo "metal-only check against the base DEF"; cat $(A1_RECORDS)/layers.txt; echo; \
	  echo "timing at 140 MHz (ns)"; cat $(A1_RECORDS)/timing.txt; echo; \
	  echo "clamped registers before"; column -t -s '	' $(A1_RECORDS)/patch/registers_before.tsv; \
	  echo "clamped registers after"; column -t -s '	' $(A1_RECORDS)/patch/registers_after.tsv; echo; \
	  echo "proofs of the layout netlist"; cat $(A1_RECORDS)/proof_a1.txt $(A1_RECORDS)/proof_a0.txt; } > $@
	cat $@
