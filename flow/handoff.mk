# Hand-off views for chip integration

# Revisions
# Each revision is written into a folder of its own by a make call of its own,
# with HANDOFF_VARIANT naming its results: the base at 140 MHz and the ECO
# revision at 145.6 MHz, which also hands over its round records, and
# stepping A1, the metal-only change on the base, with the record of its
# stage. The two-carrier derivative's views go into a folder named after its
# cell, and the 160 MHz grade's into one named after its level.
HANDOFF_REVISIONS ?= base eco a1 dual fast
HANDOFF_VARIANT ?= base
ifeq ($(HANDOFF_VARIANT),a1)
HANDOFF_FLOW ?= $(A1_FLOW_BUILD)
HANDOFF_SIGNOFF ?= build/yapok_fht_a1/signoff-full
HANDOFF_STEP_RECORD ?= $(A1_RECORDS)/record.txt
endif
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_ROOT ?= build/handoff

ifeq ($(HANDOFF_VARIANT),eco)
HANDOFF_CORE_PERIOD ?= 6.868132
HANDOFF_SIGNOFF ?= build/signoff-eco
HANDOFF_RECORDS ?= $(HANDOFF_FLOW)/reports/ihp-sg13g2/$(LEVEL)/eco
endif
ifneq ($(filter yapok_fht_dual yapok_fht_fast,$(LEVEL)),)
HANDOFF_SIGNOFF ?= $(LEVEL_BUILD)/signoff-full
HANDOFF_DIR ?= $(HANDOFF_ROOT)/$(LEVEL)
endif

# Database of the revision
HANDOFF_RESULTS ?= $(HANDOFF_FLOW)/results/ihp-sg13g2/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_STAGE ?= 6_final
HANDOFF_ODB := $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_DIR ?= $(HANDOFF_ROOT)/$(HANDOFF_VARIANT)
HANDOFF_SDC_func ?= constraints/func.sdc
HANDOFF_SDC_shift ?= constraints/shift.sdc
HANDOFF_SIGNOFF ?= build/signoff/yapok_fht
HANDOFF_THREADS ?= 2

# A placed database, for trials only, has no clock tree and no wires:
# HANDOFF_CLOCK_TREE=0 HANDOFF_EXTRACT_OPTIONS=-allow_connection_faults
HANDOFF_CLOCK_TREE ?= 1
HANDOFF_EXTRACT_OPTIONS ?=

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_NAME := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME).pins \
	$(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc $(HANDOFF_SPEF) $(HANDOFF_LIBERTY)
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/model_func.sdc
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_PREFIX=$(notdir $(HANDOFF_NAME)) \
	HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) $(if $(HANDOFF_CORE_PERIOD),CORE_PERIOD=$(HANDOFF_CORE_PERIOD))
HANDOFF_RECORD_VIEWS := $(if $(HANDOFF_RECORDS),$(HANDOFF_DIR)/records/rounds.txt) \
	$(if $(HANDOFF_STEP_RECORD),$(HANDOFF_DIR)/records/a1.txt)

# One layout session with its log kept: $(call handoff_session,SCRIPT,LOG)
handoff_session = $(LAYOUT_RUN) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff handoff-revision handoff-layout $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff-base handoff-eco handoff-a1: handoff-%:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_VARIANT=$*
	python3 scripts/compare_lef.py $(HANDOFF_ROOT)/$*/yapok_fht.lef flow/pins_release_1_0.txt

handoff-dual:
	$(MAKE) --no-print-directory handoff-revision LEVEL=yapok_fht_dual HANDOFF_VARIANT=base

# The grade stands on an outline of its own, so its pins are held to the
# base's order on each edge.
handoff-fast:
	$(MAKE) --no-print-directory handoff-revision LEVEL=yapok_fht_fast HANDOFF_VARIANT=base
	python3 scripts/compare_lef.py --order $(HANDOFF_ROOT)/yapok_fht_fast/yapok_fht_fast.lef flow/pins_release_1_0.txt

handoff-revision: $(HANDOFF_DIR)/SHA256SUMS

# Every view but the GDS, which a placed database doesn't have
handoff-layout: $(HANDOFF_LAYOUT_VIEWS)

# Checksums, written only once no net has the name of an instance
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_NAME).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_RECORD_VIEWS) flow/handoff_check_names.tcl
	$(HANDOFF_ENV) $(call handoff_session,flow/handoff_check_names.tcl,names)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(filter $(HANDOFF_DIR)/%,$^)) \
	  $(if $(HANDOFF_RECORDS),records/round_*.txt) > $(notdir $@)

# Round records of the ECO revision, one for each round
ifneq ($(HANDOFF_RECORDS),)
$(HANDOFF_DIR)/records/rounds.txt: $(HANDOFF_RECORDS)/rounds.txt
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	cp $(HANDOFF_RECORDS)/records/round_*.txt $(dir $@)
	cp $< $@
endif

# Record of stepping A1's metal-only stage
ifneq ($(HANDOFF_STEP_RECORD),)
$(HANDOFF_DIR)/records/a1.txt: $(HANDOFF_STEP_RECORD)
	mkdir -p $(dir $@)
	cp $< $@
endif

$(HANDOFF_LOGS):
	mkdir -p $@

# GDS
$(HANDOFF_NAME).gds: $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract, checked against the pin order
$(HANDOFF_NAME).lef: $(HANDOFF_ODB) $(HANDOFF_NAME).pins flow/handoff_lef.tcl flow/handoff_check_lef.tcl | $(HANDOFF_LOGS)
	HANDOFF_OUT=$@.new $(HANDOFF_ENV) $(call handoff_session,flow/handoff_lef.tcl,lef)
	tclsh flow/handoff_check_lef.tcl $@.new $(HANDOFF_NAME).pins
	mv $@.new $@

# Netlist without fill cells
$(HANDOFF_NAME).v: $(HANDOFF_ODB) flow/write_netlist.tcl | $(HANDOFF_LOGS)
	NETLIST_ODB=$(HANDOFF_ODB) NETLIST_OUT=$@ $(call handoff_session,flow/write_netlist.tcl,netlist)

# Pin order
$(HANDOFF_NAME).pins: $(HANDOFF_ODB) flow/handoff_pins.tcl | $(HANDOFF_LOGS)
	HANDOFF_OUT=$@ $(HANDOFF_ENV) $(call handoff_session,flow/handoff_pins.tcl,pins)

# Parasitics of every corner from one extraction, or from the sign-off's
$(HANDOFF_SPEF) &: $(HANDOFF_ODB) flow/handoff_spef.tcl $(wildcard $(HANDOFF_SIGNOFF)/parasitics/*.spef) | $(HANDOFF_LOGS)
	HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_EXTRACT_OPTIONS="$(HANDOFF_EXTRACT_OPTIONS)" $(HANDOFF_ENV) \
	  $(call handoff_session,flow/handoff_spef.tcl,spef)

# Constraints of each mode as the layout resolves them
$(HANDOFF_NAME)_func.sdc: $(HANDOFF_SDC_func)
$(HANDOFF_NAME)_shift.sdc: $(HANDOFF_SDC_shift)
$(HANDOFF_NAME)_%.sdc: $(HANDOFF_ODB) $(HANDOFF_NAME)_slow_1p08V_125C.spef flow/handoff_sdc.tcl | $(HANDOFF_LOGS)
	HANDOFF_MODE_SDC=$(HANDOFF_SDC_$*) HANDOFF_SPEF=$(HANDOFF_NAME)_slow_1p08V_125C.spef HANDOFF_OUT=$@ $(HANDOFF_ENV) \
	  $(call handoff_session,flow/handoff_sdc.tcl,sdc_$*)

# Functional constraints for the timing models, without set_driving_cell
$(HANDOFF_MODEL_SDC): $(HANDOFF_SDC_func)
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

# Timing model of each corner, each in a session of its own
$(HANDOFF_NAME)_%.lib: $(HANDOFF_NAME)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_ODB) flow/handoff_liberty.tcl | $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_OUT=$@ $(HANDOFF_ENV) \
	  $(call handoff_session,flow/handoff_liberty.tcl,liberty_$*)
