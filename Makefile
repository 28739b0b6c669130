# Yapok-FHT build: model cases, sign-off runs and the layout flow

SHELL := /bin/bash
CONFIG := signoff/yapok_fht.toml
SIGNOFF := signoff run $(CONFIG)
THREADS ?= 8

.PHONY: all cases model-test bench mutants coverage ci

all: place

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# Reference model and its cases
cases:
	python3 tests/gen_cases.py

model-test:
	python3 model/test_model.py

# Sign-off runs while working, each into its own folder
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench -j $(THREADS)

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants -j $(THREADS)

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage -j $(THREADS)

# CI: the flow through placement and the checks on it
# The keep-outs hold only once the cells are legalized, so the checks read
# the detailed placement rather than the global one.
CI_ODB := $(FLOW_RESULTS)/3_place.odb
CI_DEF := $(FLOW_RESULTS)/3_place.def
CI_NETLIST := build/ci/netlist/3_place.v

.PHONY: equivalence-ci early-ci check-floorplan-ci

$(CI_NETLIST): $(CI_ODB) flow/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) flow/write_netlist.tcl

equivalence-ci: $(CI_NETLIST)
	$(call prove_equal,$<,build/ci/equivalence)

early-ci: $(CI_DEF)
	signoff run $(CONFIG) --early $< --out build/ci/signoff-early

check-floorplan-ci: $(CI_DEF)
	CHECK_DEF=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh
