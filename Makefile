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
# derivative and the 160 MHz grade, each followed by the project's own
# checks.
# Every check runs, and any failure fails the target. SIGNOFF_FLAGS=--record
# records the figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-revisions signoff-a1 signoff-derivative signoff-fast
SIGNOFF_THREADS ?= 8

signoff:
	status=0; \
	$(MAKE) --no-print-directory sweep || status=1; \
	$(MAKE) --no-print-directory signoff-revisions LEVEL=yapok_fht || status=1; \
	$(MAKE) --no-print-directory signoff-a1 LEVEL=yapok_fht || status=1; \
	$(MAKE) --no-print-directory signoff-derivative LEVEL=yapok_fht_dual || status=1; \
	$(MAKE) --no-print-directory signoff-fast LEVEL=yapok_fht_fast || status=1; \
	exit $$status

signoff-revisions: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO_DESIGN)
	status=0; \
	signoff run signoff/yapok_fht.toml --out build/signoff-full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/yapok_fht_eco.toml --out build/signoff-eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k route-reports check-floorplan-final own-checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_STAGE=6_final CHECK_RESULTS=$(ECO_RESULTS) CHECKS_BUILD=build/checks-eco || status=1; \
	$(MAKE) --no-print-directory -k eco-frozen eco-changes || status=1; \
	$(MAKE) --no-print-directory -k load-gate-proof load-gate-fault || status=1; \
	$(MAKE) --no-print-directory -k aborted-proof request-proof gain-tracker-bench debug-read-proof || status=1; \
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
# Release 1.5 had to leave A0, the ECO revision, A1 and the derivative as
# release 1.4 built them, so their netlists and routed DEFs were held to its
# checksums. The RTL of release 1.6 changes every level, so the check is no
# longer part of the sign-off; it passes at release 1.5's commit. RELEASED_FILES
# picks the files of one part by path.
RELEASED_SUMS := runs/release-1.4.sha256
RELEASED_FILES ?= build/

.PHONY: released-check

released-check:
	grep -v '^#' $(RELEASED_SUMS) | grep -F ' $(RELEASED_FILES)' > $(RELEASED_SUMS:runs/%=build/%).picked
	test -s $(RELEASED_SUMS:runs/%=build/%).picked
	sha256sum --check --strict $(RELEASED_SUMS:runs/%=build/%).picked

# The check must fail on a base synthesized and laid out with the grade's
# define, built in a copy of the repository at the commit checked out.
RELEASED_FAULT := build/released-fault

.PHONY: released-check-fault

released-check-fault:
	rm -rf $(RELEASED_FAULT)
	mkdir -p $(RELEASED_FAULT)
	git archive HEAD | tar -x -C $(RELEASED_FAULT)
	patch -s -d $(RELEASED_FAULT) -p1 < tests/faults/base_grade_define.patch
	$(MAKE) -C $(RELEASED_FAULT) --no-print-directory build/flow/results/ihp-sg13g2/yapok_fht/base/6_final.v > $(RELEASED_FAULT).log 2>&1 \
	  || { tail -20 $(RELEASED_FAULT).log; exit 1; }
	cd $(RELEASED_FAULT) && grep -e ' build/synth/yapok_fht.v' -e ' build/flow/results/ihp-sg13g2/yapok_fht/base/' $(RELEASED_SUMS) \
	  | sha256sum --check > ../released-fault.txt 2>&1; status=$$?; cat ../released-fault.txt; \
	  [ $$status -ne 0 ] && [ `grep -c ': FAILED$$' ../released-fault.txt` -eq 3 ] \
	  || { echo "released-check-fault: the base built with the grade's define was not told apart"; exit 1; }
	@echo "released-check-fault: the base built with the grade's define fails the check"

# The 160 MHz grade, with its own checks, the load-gate proof at its
# parameters, the proof of its retimed detector fall, the resets run at
# periods near its own, and the register port's proofs at its clock ratio
signoff-fast: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(LEVEL).toml --out $(LEVEL_BUILD)/signoff-full -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k route-reports check-floorplan-final own-checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory load-gate-proof || status=1; \
	$(MAKE) --no-print-directory -k fast-resets fast-resets-fault fall-proof held-proof aborted-proof reset-rule-proof || status=1; \
	exit $$status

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
	signoff run signoff/yapok_fht_fast.toml --release --out build/yapok_fht_fast/signoff-release -j 7 || status=1; \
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

# Mutant 13 under the plan's reset rule, a property proof, also at the 160 MHz
# grade's clocks
.PHONY: reset-rule-proof

reset-rule-proof:
	sby -f -j 2 tb/reg_port_reset_rule.sby --prefix build/reset_rule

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
# must fail the edge gate rule and the starved rule. The starved rule must also
# fail, at one and two channels, on a copy that first compares the dwell end at
# the second pair after the hop. Each of these runs must end in a failed
# assertion (exit status 2), since an error would also fail.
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
	rm -rf $(STARVED_BUILD)_second_pair
	mkdir -p $(STARVED_BUILD)_second_pair
	cp -r rtl tb $(STARVED_BUILD)_second_pair/
	patch -s -d $(STARVED_BUILD)_second_pair -p1 < $(MUTANT_FAULTS)/starved_second_pair.patch
	$(call expect,dwell end from the second pair at one channel,fail,(cd $(STARVED_BUILD)_second_pair && sby -f tb/hop_scheduler_starved.sby bmc_one; $(SBY_FAILED)))
	$(call expect,dwell end from the second pair at two channels,fail,(cd $(STARVED_BUILD)_second_pair && sby -f tb/hop_scheduler_starved.sby bmc_two; $(SBY_FAILED)))

# Gain request against the plan's rule with GAIN_HIGH written during the walk,
# a property proof. The copy that reads GAIN_HIGH at each step must fail it.
# Each task runs alone, since a task that fails left sby waiting for a job
# slot that its stopped induction engine never gave back.
REQUEST_BUILD ?= build/request_proof
REQUEST_FAULT := $(MUTANT_FAULTS)/gain_high_per_step.patch

.PHONY: request-proof

request-proof:
	for task in prove_one prove_two cover; do \
	  sby -f -j 2 tb/dwell_tracker_request.sby $$task --prefix $(REQUEST_BUILD) || exit 1; \
	done
	rm -rf $(REQUEST_BUILD)_fault
	mkdir -p $(REQUEST_BUILD)_fault
	cp -r rtl tb $(REQUEST_BUILD)_fault/
	patch -s -d $(REQUEST_BUILD)_fault -p1 < $(REQUEST_FAULT)
	$(call expect,GAIN_HIGH read at each step of the walk,fail,(cd $(REQUEST_BUILD)_fault && sby -f -j 2 tb/dwell_tracker_request.sby prove_one; $(SBY_FAILED)))

# Unit bench of the gain tracker with FE_LATENCY written while changes wait
# Two faulty copies must each fail one of its checks: one reads FE_LATENCY
# bit 0 at the pop, and one takes the queue's head only on its exact due pair.
GAIN_TRACKER_BUILD ?= build/gain_tracker_bench

# $(call gain_tracker_fault,PATCH,DESCRIPTION)
define gain_tracker_fault
	rm -rf $(GAIN_TRACKER_BUILD)/$(1)
	mkdir -p $(GAIN_TRACKER_BUILD)/$(1)
	cp -r rtl $(GAIN_TRACKER_BUILD)/$(1)/
	patch -s -d $(GAIN_TRACKER_BUILD)/$(1) -p1 < $(MUTANT_FAULTS)/$(1).patch
	printf '%s\n' $(abspath $(GAIN_TRACKER_BUILD)/$(1)/rtl/gain_tracker.sv tb/gain_tracker_latency_tb.sv) \
	  > $(GAIN_TRACKER_BUILD)/$(1)/files.f
	$(call expect,$(2),fail,$(SIMULATE_UNIT) $(GAIN_TRACKER_BUILD)/$(1)/files.f gain_tracker_latency_tb \
	  > $(GAIN_TRACKER_BUILD)/$(1)/sim.log 2>&1 || ! grep -q '^BENCH FAIL cycle' $(GAIN_TRACKER_BUILD)/$(1)/sim.log)
	grep -m3 '^BENCH FAIL cycle' $(GAIN_TRACKER_BUILD)/$(1)/sim.log
	grep -o 'BENCH FAIL [0-9]* checks failed' $(GAIN_TRACKER_BUILD)/$(1)/sim.log
endef

.PHONY: gain-tracker-bench

gain-tracker-bench:
	mkdir -p $(GAIN_TRACKER_BUILD)
	printf '%s\n' $(abspath rtl/gain_tracker.sv tb/gain_tracker_latency_tb.sv) > $(GAIN_TRACKER_BUILD)/files.f
	$(SIMULATE_UNIT) $(GAIN_TRACKER_BUILD)/files.f gain_tracker_latency_tb > $(GAIN_TRACKER_BUILD)/sim.log 2>&1; \
	  status=$$?; grep -m5 'BENCH' $(GAIN_TRACKER_BUILD)/sim.log; exit $$status
	$(call gain_tracker_fault,fe_latency_bit0_at_pop,FE_LATENCY bit 0 read at the pop)
	$(call gain_tracker_fault,pop_on_due_pair,the head taken only on its due pair)

# Reset sequence of the 160 MHz grade
# At the grade's period of 6.25 ns the testbench's reg_clk of 25 ns is exactly
# four core_clk cycles, so every reg_clk edge falls at the same point of a
# core_clk cycle. The sequence then waits without end for an edge in the other
# half, and the sign-off's resets run ends on its watchdog. We run the sequence
# at 6.2 and 6.3 ns instead, where the two clocks drift, on the RTL and on the
# final netlist, and keep a run at 6.25 ns that must end on that watchdog.
# NETLIST can name another netlist of the grade.
FAST_DESIGN := design_fast.json
FAST_RESETS_BUILD := build/yapok_fht_fast/fast-resets
FAST_RESETS_RESULTS := build/yapok_fht_fast/flow/results/ihp-sg13g2/yapok_fht_fast/base
FAST_RESETS_PERIODS := 6.2 6.3
FAST_RESETS_HANG := 6.25
FAST_RESETS_FAULT := tests/faults/reg_port_ack_in_core_reset.patch
NETLIST ?= $(FAST_RESETS_BUILD)/netlist/6_final.v

fast_design = $(shell python3 -c 'import json; design = json.load(open("$(FAST_DESIGN)")); print(" ".join($(1)))')
fast_bench_list = $(addprefix +incdir+,$(abspath $(call fast_design,design["bench"]["inc"]))) \
	$(addprefix +define+,$(call fast_design,design["bench"]["defines"])) $(abspath $(call fast_design,design["bench"]["files"]))
fast_rtl_list = $(addprefix +incdir+,$(abspath $(call fast_design,design["inc"]))) \
	$(addprefix +define+,$(call fast_design,design["defines"])) $(abspath $(addprefix $(1)/,$(call fast_design,design["files"])))

# Known hang: the watchdog alone failed (exit 3), after the first trim write
# started in core_clk half 0
FAST_RESETS_HUNG = grep '^resets: ' $(1) | tail -1 | grep -q 'into cycle 0 of a trim write started in core_clk half 0'
run_resets = SIMULATE_GATES="$(SIMULATE_GATES)" bash scripts/resets_run.sh "$(1)" $(2) $(3) $(4)

.PHONY: fast-resets fast-resets-fault

$(FAST_RESETS_BUILD)/netlist/6_final.v: $(FAST_RESETS_RESULTS)/6_final.odb flow/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# The kit's cell models set a precision of 10 ps, which rounds the half period
# of 3.125 ns and hides the hang. The design and the testbench are given 1 ps,
# as in the sign-off's runs.
$(FAST_RESETS_BUILD)/timescale.sv:
	mkdir -p $(dir $@)
	printf '`timescale 1ns/1ps\n' > $@

fast-resets: $(FAST_RESETS_BUILD)/timescale.sv $(filter $(FAST_RESETS_BUILD)/%,$(NETLIST))
	printf '%s\n' $(GATE_MODELS) $(abspath $<) $(call fast_rtl_list,$(CURDIR)) $(fast_bench_list) > $(FAST_RESETS_BUILD)/rtl.f
	printf '%s\n' $(GATE_MODELS) $(abspath $< $(NETLIST)) $(fast_bench_list) > $(FAST_RESETS_BUILD)/netlist.f
	status=0; \
	for design in rtl netlist; do \
	  for period in $(FAST_RESETS_PERIODS); do \
	    $(call run_resets,$$design,$(FAST_RESETS_BUILD)/$$design.f,$$period,$(FAST_RESETS_BUILD)/$$design-$$period.log) || status=1; \
	  done; \
	  $(call run_resets,$$design,$(FAST_RESETS_BUILD)/$$design.f,$(FAST_RESETS_HANG),$(FAST_RESETS_BUILD)/$$design-$(FAST_RESETS_HANG).log); \
	  [ $$? -eq 3 ] && $(call FAST_RESETS_HUNG,$(FAST_RESETS_BUILD)/$$design-$(FAST_RESETS_HANG).log) \
	    || { echo "fast-resets: the $$design run at $(FAST_RESETS_HANG) ns did not end on the known hang"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "fast-resets: FAIL"; exit 1; }; \
	echo "fast-resets: pass, RTL and netlist pass at $$(echo $(FAST_RESETS_PERIODS) | sed 's/ / and /g') ns and hang at $(FAST_RESETS_HANG) ns"

# The fault is a register port that takes the core's acknowledge during a core
# reset. The RTL run at 6.2 ns must end in the testbench's check of reg_ack
# during a core reset, not in an error or on the watchdog.
fast-resets-fault: $(FAST_RESETS_BUILD)/timescale.sv
	rm -rf $(FAST_RESETS_BUILD)/fault
	mkdir -p $(FAST_RESETS_BUILD)/fault
	cp -r rtl $(FAST_RESETS_BUILD)/fault/
	patch -s -d $(FAST_RESETS_BUILD)/fault -p1 < $(FAST_RESETS_FAULT)
	printf '%s\n' $(GATE_MODELS) $(abspath $<) $(call fast_rtl_list,$(abspath $(FAST_RESETS_BUILD)/fault)) $(fast_bench_list) \
	  > $(FAST_RESETS_BUILD)/fault/rtl.f
	$(call run_resets,fault,$(FAST_RESETS_BUILD)/fault/rtl.f,$(firstword $(FAST_RESETS_PERIODS)),$(FAST_RESETS_BUILD)/fault/rtl-$(firstword $(FAST_RESETS_PERIODS)).log) \
	  && status=0 || status=$$?; \
	  [ $$status -eq 1 ] || { echo "fast-resets-fault: the run ended with $$status, not a failed check (1)"; exit 1; }; \
	  grep -q '^BENCH FAIL edge [0-9]*: reg_ack rose at .* while the core is in reset' $(FAST_RESETS_BUILD)/fault/rtl-$(firstword $(FAST_RESETS_PERIODS)).log \
	    || { echo "fast-resets-fault: the run failed, but not on reg_ack during a core reset"; exit 1; }; \
	  echo "fast-resets-fault: the acknowledge during a core reset is found"
# Retimed fall of the 160 MHz grade, a property proof
# The fall is proved equal to the other levels' difference with pair_odd
# free, so the block phase may repeat, as it does to the detector's registers
# when the channel gate stops and restarts the clock. Two copies must end in a
# failed assertion: the grade's first version, which loaded P - square in
# every cycle, and one that holds fall_first in second cycles.
FALL_BUILD ?= build/fall_proof
FALL_FAULTS := fall_first_every_cycle fall_first_held

.PHONY: fall-proof

fall-proof:
	sby -f -j 2 tb/dwell_tracker_fall.sby prove paired cover --prefix $(FALL_BUILD)
	for fault in $(FALL_FAULTS); do \
	  rm -rf $(FALL_BUILD)_$$fault; \
	  mkdir -p $(FALL_BUILD)_$$fault; \
	  cp -r rtl tb $(FALL_BUILD)_$$fault/; \
	  patch -s -d $(FALL_BUILD)_$$fault -p1 < $(MUTANT_FAULTS)/$$fault.patch || exit 1; \
	done
	$(call expect,fall_first as P - square in every cycle,fail,(cd $(FALL_BUILD)_fall_first_every_cycle && sby -f tb/dwell_tracker_fall.sby prove; $(SBY_FAILED)))
	$(call expect,fall_first held in second cycles,fail,(cd $(FALL_BUILD)_fall_first_held && sby -f tb/dwell_tracker_fall.sby prove; $(SBY_FAILED)))

# Write data of an accepted register port request at the 160 MHz grade, a
# property proof
# A copy whose held_wdata loads in every reg_clk cycle must fail it, because a
# register port reset lets the master drive new data while the core still
# executes the write.
HELD_BUILD ?= build/held_proof
HELD_FAULT := $(MUTANT_FAULTS)/held_wdata_every_cycle.patch

.PHONY: held-proof

held-proof:
	sby -f -j 2 tb/reg_port_held.sby --prefix $(HELD_BUILD)
	rm -rf $(HELD_BUILD)_fault
	mkdir -p $(HELD_BUILD)_fault
	cp -r rtl tb $(HELD_BUILD)_fault/
	patch -s -d $(HELD_BUILD)_fault -p1 < $(HELD_FAULT)
	$(call expect,held_wdata loaded in every reg_clk cycle,fail,(cd $(HELD_BUILD)_fault && sby -f tb/reg_port_held.sby prove; $(SBY_FAILED)))

# Register port accesses across a register port reset, a property proof. The
# reach task and the copy with the fault must both end in a failed assertion.
ABORTED_BUILD ?= build/aborted_proof
ABORTED_FAULT := $(MUTANT_FAULTS)/reg_port_accept_while_executing.patch

.PHONY: aborted-proof

aborted-proof:
	sby -f -j 2 tb/reg_port_aborted.sby prove --prefix $(ABORTED_BUILD)
	$(call expect,an access after one that reg_rst_n cut,fail,sby -f tb/reg_port_aborted.sby reach --prefix $(ABORTED_BUILD); $(SBY_FAILED))
	rm -rf $(ABORTED_BUILD)_fault
	mkdir -p $(ABORTED_BUILD)_fault
	cp -r rtl tb $(ABORTED_BUILD)_fault/
	patch -s -d $(ABORTED_BUILD)_fault -p1 < $(ABORTED_FAULT)
	$(call expect,a port that takes a request while the core executes one,fail,(cd $(ABORTED_BUILD)_fault && sby -f tb/reg_port_aborted.sby prove; $(SBY_FAILED)))

# Wait of a hop table debug read against its bound at one and two channels, a
# property proof. The covers must reach the bound, and the copy whose refused
# read does not hold the context stream back must fail it.
DEBUG_READ_BUILD ?= build/debug_read_proof
DEBUG_READ_FAULT := $(MUTANT_FAULTS)/debug_read_not_held.patch

.PHONY: debug-read-proof

debug-read-proof:
	sby -f -j 4 tb/debug_read_bound.sby prove_one prove_two cover_one cover_two --prefix $(DEBUG_READ_BUILD)
	rm -rf $(DEBUG_READ_BUILD)_fault
	mkdir -p $(DEBUG_READ_BUILD)_fault
	cp -r rtl tb $(DEBUG_READ_BUILD)_fault/
	patch -s -d $(DEBUG_READ_BUILD)_fault -p1 < $(DEBUG_READ_FAULT)
	$(call expect,a refused debug read that leaves ctx_ready as it was at one channel,fail,(cd $(DEBUG_READ_BUILD)_fault && sby -f tb/debug_read_bound.sby bmc_one; $(SBY_FAILED)))
	$(call expect,a refused debug read that leaves ctx_ready as it was at two channels,fail,(cd $(DEBUG_READ_BUILD)_fault && sby -f tb/debug_read_bound.sby bmc_two; $(SBY_FAILED)))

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

# The 160 MHz grade's constraints on its synthesized netlist, since CI does
# not place it
.PHONY: early-fast-ci

early-fast-ci:
	$(MAKE) --no-print-directory synth LEVEL=yapok_fht_fast
	signoff run signoff/yapok_fht_fast.toml --early build/yapok_fht_fast/synth/yapok_fht.v --out build/yapok_fht_fast/ci/signoff-early

check-floorplan-ci: $(CI_DEF)
	CHECK_DEF=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh
