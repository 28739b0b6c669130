# Team tools and how the flow calls them

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis (tools/synth.tcl OUT_DIR TOP SDC RTL_FILES..)
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# One layout script in a session of its own
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_splash

# OpenROAD-flow-scripts with the layout tool in place of openroad
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL))

# Simulation and equivalence, as the benches and proofs call them
SIMULATE = $(SIMULATOR_TOOL) sim
PROVE_EQUAL = $(EQUIVALENCE_TOOL) --config

# Gate-level benches of the own checks (tools/gate_sim.sh FILE_LIST TOP PLUSARGS..)
SIMULATE_GATES = bash tools/gate_sim.sh
# Unit benches of RTL outside the sign-off runs, with the same runner
SIMULATE_UNIT = bash tools/gate_sim.sh

# Every tool that the build and CI call must be on the path
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL) signoff verilator openroad yosys klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Equivalence of a layout netlist with the RTL of the level: $(call prove_equal,NETLIST,WORK)
prove_equal = bash tools/equivalence.sh $(1) $(2) $(LEVEL) $(DESIGN_JSON)
# A unit's load gates against its RTL with them held open, under the level's
# defines: $(call prove_unit_gates,TOP,WORK,OPEN_RTL_DIR,RTL_DIR,PARAMETERS)
UNIT_THREADS ?= 4
prove_unit_gates = UNIT_DEFINES="$(RTL_DEFINES)" UNIT_THREADS=$(UNIT_THREADS) bash tools/gate_unit_proof.sh $(1) $(2) $(3) $(4) $(5)

# Equivalence of a mutated unit with the RTL: $(call prove_mutant,PATCH,TOP,WORK[,reset])
prove_mutant = bash tools/mutant_equivalence.sh $(1) $(2) $(3) $(4)
