# Yapok-FHT build: model cases, sign-off runs and the layout flow

SHELL := /bin/bash
# yapok_fht, the released block, yapok_fht_dual, the two-carrier derivative,
# or yapok_fht_fast, the 160 MHz grade
LEVEL ?= yapok_fht
CONFIG := signoff/$(LEVEL).toml
SIGNOFF := signoff run $(CONFIG)
THREADS ?= 8

.PHONY: all cases model-test bench mutants coverage ci

all: place

include flow/flow.mk
include flow/eco.mk
include flow/a1.mk
include scripts/checks.mk
include flow/handoff.mk

# Whole sign-off of every level: the base of the released block (stepping
# A0), its ECO revision at 145.6 MHz and stepping A1, then the two-carrier
# derivative, each followed by the project's own checks.
# Every check runs, and any failure fails the target. SIGNOFF_FLAGS=--record
# records the figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-revisions signoff-a1 signoff-derivative
SIGNOFF_THREADS ?= 8

signoff:
	status=0; \
	$(MAKE) --no-print-directory sweep || status=1; \
	$(MAKE) --no-print-directory signoff-revisions LEVEL=yapok_fht || status=1; \
	$(MAKE) --no-print-directory signoff-a1 LEVEL=yapok_fht || status=1; \
	$(MAKE) --no-print-directory signoff-derivative LEVEL=yapok_fht_dual || status=1; \
	exit $$status

signoff-revisions: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO_DESIGN)
	status=0; \
	signoff run signoff/yapok_fht.toml --out build/signoff-full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/yapok_fht_eco.toml --out build/signoff-eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k route-reports check-floorplan-final own-checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_STAGE=6_final CHECK_RESULTS=$(ECO_RESULTS) CHECKS_BUILD=build/checks-eco || status=1; \
	$(MAKE) --no-print-directory -k eco-frozen eco-changes || status=1; \
	$(MAKE) --no-print-directory -k load-gate-proof load-gate-fault || status=1; \
	exit $$status

# Stepping A1, with the metal-only check's own test and the own checks on its
# layout
signoff-a1: a1
	status=0; \
	signoff run signoff/yapok_fht_a1.toml --out build/yapok_fht_a1/signoff-full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k a1-compare-test || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_STAGE=6_final CHECK_RESULTS=$(A1_RESULTS) CHECKS_BUILD=build/checks-a1 || status=1; \
	$(MAKE) --no-print-directory load-gate-proof LEVEL=yapok_fht_a1 || status=1; \
	exit $$status

# The derivative is also timed at 145.6 MHz, as a measurement with no floor.
signoff-derivative: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(LEVEL).toml --out $(LEVEL_BUILD)/signoff-full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k route-reports check-floorplan-final own-checks timing-145 CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory load-gate-proof || status=1; \
	$(MAKE) --no-print-directory -k minimum-proof edge-gate-proof starved-proof || status=1; \
	exit $$status

# Released levels against release 1.4
# The grade must leave A0, the ECO revision, A1 and the derivative as release
# 1.4 built them, so their netlists and routed DEFs are held to its checksums.
RELEASED_SUMS := runs/release-1.4.sha256

.PHONY: released-check

released-check:
	grep -v '^#' $(RELEASED_SUMS) | sha256sum --check --strict

# Release runs of the layouts that are released, the base of yapok_fht
# (stepping A0), stepping A1 and yapok_fht_dual, on the layouts that make
# signoff built. The release bars
# compare the figures with runs/signoff.csv, so they run after a recording
# run, and not in one. The ECO revision is not released while an item is open.
.PHONY: release

release:
	status=0; \
	signoff run signoff/yapok_fht.toml --release --out build/signoff-release -j 7 || status=1; \
	signoff run signoff/yapok_fht_a1.toml --release --out build/yapok_fht_a1/signoff-release -j 7 || status=1; \
	signoff run signoff/yapok_fht_dual.toml --release --out build/yapok_fht_dual/signoff-release -j 7 || status=1; \
	exit $$status

# Reference model and its cases
cases:
	python3 tests/gen_cases.py

model-test:
	python3 model/test_model.py

# Offset estimates of the model over random frequency plans: 10,000 edges
# with the cases' noise, held to 8 samples, and 2,000 at a carrier-to-noise
# ratio of 15 dB, measured only
SWEEP_BUILD ?= build/sweep

.PHONY: sweep

sweep:
	mkdir -p $(SWEEP_BUILD)
	status=0; \
	python3 -m model.sweep --edges 10000 --seed 1 --limit 8 > $(SWEEP_BUILD)/nominal.txt || status=1; \
	python3 -m model.sweep --edges 2000 --seed 1 --cnr 15 > $(SWEEP_BUILD)/cnr15.txt || status=1; \
	cat $(SWEEP_BUILD)/nominal.txt $(SWEEP_BUILD)/cnr15.txt; \
	exit $$status

# Sign-off runs while working, each into its own folder
bench:
	$(SIGNOFF) --only lock,design,bench --out $(LEVEL_BUILD)/signoff-bench -j $(THREADS)

mutants:
	$(SIGNOFF) --only mutants --out $(LEVEL_BUILD)/signoff-mutants -j $(THREADS)

coverage:
	$(SIGNOFF) --only coverage --out $(LEVEL_BUILD)/signoff-coverage -j $(THREADS)

# Unit bench of the event counters, outside the sign-off runs
# The carry into bit 29 takes 2^29 events, far more than a top-level run gives.
COUNTERS_RTL ?= rtl/reg_file.sv
COUNTERS_BUILD ?= build/counters
COUNTERS_CELLS := $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: counters-bench

counters-bench:
	mkdir -p $(COUNTERS_BUILD)
	printf '%s\n' $(COUNTERS_CELLS) $(abspath rtl/clock_gate.sv rtl/revision_code.sv $(COUNTERS_RTL) tb/reg_file_counters_tb.sv) \
	  > $(COUNTERS_BUILD)/files.f
	$(SIMULATE_UNIT) $(COUNTERS_BUILD)/files.f reg_file_counters_tb > $(COUNTERS_BUILD)/sim.log 2>&1; \
	  status=$$?; grep -m5 'BENCH' $(COUNTERS_BUILD)/sim.log; exit $$status

# Mutants that no run can catch, proved equal to the RTL
# Each proof has a control: a near mutant of the same line, which must fail.
MUTANT_CASES := tests/cases/mutants
MUTANT_BUILD := build/mutant-proofs

.PHONY: mutant-proofs

mutant-proofs:
	$(call expect,mutant 23 equal to the RTL,pass,$(call prove_mutant,$(MUTANT_CASES)/m23_nco_mixer.patch,nco_mixer,$(MUTANT_BUILD)/m23))
	$(call expect,control of mutant 23 differs,fail,$(call prove_mutant,$(MUTANT_CASES)/neg23_nco_mixer.patch,nco_mixer,$(MUTANT_BUILD)/neg23))

# Detector mutant 19 under the two-cycle block rule, a property proof
OFFSET_BUILD ?= build/offset_proof

.PHONY: offset-proof

offset-proof:
	sby -f -j 2 tb/dwell_tracker_offset_rule.sby --prefix $(OFFSET_BUILD)

# Mutant 13 under the plan's reset rule, a property proof
.PHONY: reset-rule-proof

reset-rule-proof:
	sby -f tb/reg_port_reset_rule.sby --prefix build/reset_rule

# Mutant 102 under the plan's next-entry rule, a property proof
LOADED_BUILD ?= build/loaded_proof

.PHONY: loaded-proof

loaded-proof:
	sby -f -j 2 tb/hop_scheduler_loaded.sby --prefix $(LOADED_BUILD)

# Mutants 97 and 113 under the plan's gate rules, a property proof
# Mutant 97 on a patched copy and the shadow claim without its ready rule must both fail.
GATE_BUILD ?= build/gate_proof

.PHONY: gate-proof

gate-proof:
	sby -f -j 2 tb/hop_scheduler_gate.sby prove_one prove_two cover --prefix $(GATE_BUILD)
	$(call expect,shadow of mutant 113 without the ready rule,fail,sby -f tb/hop_scheduler_gate.sby without_ready --prefix $(GATE_BUILD))
	rm -rf $(GATE_BUILD)_m97
	mkdir -p $(GATE_BUILD)_m97
	cp -r rtl tb $(GATE_BUILD)_m97/
	patch -s -d $(GATE_BUILD)_m97 -p1 < $(MUTANT_CASES)/m97_hop_scheduler.patch
	$(call expect,mutant 97 against the gate rule,fail,(cd $(GATE_BUILD)_m97 && sby -f tb/hop_scheduler_gate.sby prove_two))

# Two-channel mutants of release 1.4 behind the load gates, property proofs
# Mutant 6 is proved equal where the estimate reads it, and a shadow that keeps
# its value must fail. Mutants 96 and 103 are applied to patched copies, which
# must fail the edge gate rule and the starved rule. Each of these runs must end
# in a failed assertion (exit status 2), since an error would also fail.
SBY_FAILED := [ $$? -ne 2 ]
MUTANT_FAULTS := tests/faults
MINIMUM_BUILD ?= build/minimum_proof
EDGE_GATE_BUILD ?= build/edge_gate_proof
STARVED_BUILD ?= build/starved_proof

.PHONY: minimum-proof edge-gate-proof starved-proof

minimum-proof:
	sby -f -j 2 tb/dwell_tracker_minimum.sby prove_one prove_two cover --prefix $(MINIMUM_BUILD)
	$(call expect,shadow of mutant 6 that keeps its value,fail,sby -f tb/dwell_tracker_minimum.sby holding --prefix $(MINIMUM_BUILD); $(SBY_FAILED))

edge-gate-proof:
	sby -f -j 2 tb/dwell_tracker_edge_gate.sby prove cover --prefix $(EDGE_GATE_BUILD)
	rm -rf $(EDGE_GATE_BUILD)_m96
	mkdir -p $(EDGE_GATE_BUILD)_m96
	cp -r rtl tb $(EDGE_GATE_BUILD)_m96/
	patch -s -d $(EDGE_GATE_BUILD)_m96 -p1 < $(MUTANT_FAULTS)/m96_dwell_tracker.patch
	$(call expect,mutant 96 against the edge gate rule,fail,(cd $(EDGE_GATE_BUILD)_m96 && sby -f tb/dwell_tracker_edge_gate.sby prove; $(SBY_FAILED)))

starved-proof:
	sby -f -j 2 tb/hop_scheduler_starved.sby prove_one prove_two cover --prefix $(STARVED_BUILD)
	rm -rf $(STARVED_BUILD)_m103
	mkdir -p $(STARVED_BUILD)_m103
	cp -r rtl tb $(STARVED_BUILD)_m103/
	patch -s -d $(STARVED_BUILD)_m103 -p1 < $(MUTANT_FAULTS)/m103_hop_scheduler.patch
	$(call expect,mutant 103 against the starved rule,fail,(cd $(STARVED_BUILD)_m103 && sby -f tb/hop_scheduler_starved.sby bmc_two; $(SBY_FAILED)))

# Retimed fall of the 160 MHz grade, a property proof
# The fall is proved equal to the other levels' difference with pair_odd from
# the scheduler's phase counter. With pair_odd free, and on a copy that loads
# fall_first only in second cycles, the proof must end in a failed assertion.
FALL_BUILD ?= build/fall_proof
FALL_FAULT := $(MUTANT_FAULTS)/fall_first_second.patch

.PHONY: fall-proof

fall-proof:
	sby -f -j 2 tb/dwell_tracker_fall.sby prove cover --prefix $(FALL_BUILD)
	$(call expect,fall with pair_odd free,fail,sby -f tb/dwell_tracker_fall.sby free_pair --prefix $(FALL_BUILD); $(SBY_FAILED))
	rm -rf $(FALL_BUILD)_fault
	mkdir -p $(FALL_BUILD)_fault
	cp -r rtl tb $(FALL_BUILD)_fault/
	patch -s -d $(FALL_BUILD)_fault -p1 < $(FALL_FAULT)
	$(call expect,fall_first loaded only in second cycles,fail,(cd $(FALL_BUILD)_fault && sby -f tb/dwell_tracker_fall.sby prove; $(SBY_FAILED)))

# Load gates
# Each unit with load gates is synthesized alone and proved equal to its RTL
# with every load gate held open, from a reset and with every input free, so
# no gate is closed on a cycle on which one of its registers loads. Units are
# given the level's parameters. The fault is a gate that closes a cycle early,
# and its proof must end in a difference, not in an error or a time-out.
LOAD_GATE_BUILD = $(LEVEL_BUILD)/load-gates
LOAD_GATE_FAULT := tests/faults/load_gate_early.patch
LOAD_GATE_COMMON = context_parser:CHANNELS=$(1),LIST_SIZE=$(2) hop_scheduler:CHANNELS=$(1),LIST_SIZE=$(2) \
	packet_framer:CHANNELS=$(1) decimator
LOAD_GATE_UNITS_yapok_fht := reg_file:CHANNELS=1,LIST_SIZE=128,STEPPING=0 dwell_tracker:SHARED_GAIN=0 \
	$(call LOAD_GATE_COMMON,1,128)
LOAD_GATE_UNITS_yapok_fht_a1 := reg_file:CHANNELS=1,LIST_SIZE=128,STEPPING=1 dwell_tracker:SHARED_GAIN=0 \
	$(call LOAD_GATE_COMMON,1,128)
LOAD_GATE_UNITS_yapok_fht_fast := $(LOAD_GATE_UNITS_yapok_fht_a1)
LOAD_GATE_UNITS_yapok_fht_dual := reg_file:CHANNELS=2,LIST_SIZE=64,STEPPING=1 dwell_tracker:SHARED_GAIN=1 \
	$(call LOAD_GATE_COMMON,2,64)

.PHONY: load-gate-proof load-gate-fault

$(LOAD_GATE_BUILD)/open/design.json: $(RTL_FILES) $(DESIGN_JSON) scripts/open_gates.py
	rm -rf $(LOAD_GATE_BUILD)/open
	python3 scripts/open_gates.py $(DESIGN_JSON) $(LOAD_GATE_BUILD)/open

load-gate-proof: $(LOAD_GATE_BUILD)/open/design.json
	status=0; \
	for unit in $(LOAD_GATE_UNITS_$(LEVEL)); do \
	  top=$${unit%%:*}; rest=$${unit#$$top}; parameters=$$(echo $${rest#:} | tr , ' '); \
	  $(call prove_unit_gates,$$top,$(LOAD_GATE_BUILD)/$$top,$(LOAD_GATE_BUILD)/open/rtl,rtl,$$parameters) || status=1; \
	done; \
	exit $$status

load-gate-fault: $(LOAD_GATE_BUILD)/open/design.json
	rm -rf $(LOAD_GATE_BUILD)/fault
	mkdir -p $(LOAD_GATE_BUILD)/fault
	cp -r rtl $(LOAD_GATE_BUILD)/fault/
	patch -s -d $(LOAD_GATE_BUILD)/fault -p1 < $(LOAD_GATE_FAULT)
	$(call prove_unit_gates,decimator,$(LOAD_GATE_BUILD)/fault/proof,$(LOAD_GATE_BUILD)/open/rtl,$(LOAD_GATE_BUILD)/fault/rtl) \
	  && status=0 || status=$$?; \
	  [ $$status -eq $(PROOF_DIFFERS) ] || { echo "load-gate-fault: the proof ended with $$status, not a difference ($(PROOF_DIFFERS))"; exit 1; }; \
	  echo "load-gate-fault: the gate that closes a cycle early is found"

# CI: the flow through placement and the checks on it
# The keep-outs hold only once the cells are legalized, so the checks read
# the detailed placement rather than the global one.
CI_ODB := $(FLOW_RESULTS)/3_place.odb
CI_DEF := $(FLOW_RESULTS)/3_place.def
CI_NETLIST := $(LEVEL_BUILD)/ci/netlist/3_place.v

.PHONY: equivalence-ci early-ci check-floorplan-ci

$(CI_NETLIST): $(CI_ODB) flow/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl

equivalence-ci: $(CI_NETLIST)
	$(call prove_equal,$<,$(LEVEL_BUILD)/ci/equivalence)

early-ci: $(CI_DEF)
	signoff run $(CONFIG) --early $< --out $(LEVEL_BUILD)/ci/signoff-early

# The ECO revision's constraints on the base's placement, and stepping A1's
# on its synthesized netlist, since CI places neither
.PHONY: early-eco-ci early-a1-ci

early-eco-ci: $(CI_DEF) $(ECO_DESIGN)
	signoff run signoff/yapok_fht_eco.toml --early $< --out build/ci/signoff-early-eco

early-a1-ci: $(A1_SYNTH)
	signoff run signoff/yapok_fht_a1.toml --early $< --out build/yapok_fht_a1/ci/signoff-early

check-floorplan-ci: $(CI_DEF)
	CHECK_DEF=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh
