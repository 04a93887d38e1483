BUILD ?= build/csm
DESIGN ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 6
SYNTH_PERIOD ?= 909
CORE_PERIOD ?= 943
SETUP_MARGIN ?= 20
UTILIZATION ?= 0.56
MACRO_AREA ?= 11798
PYTHON ?= python3

export BUILD DESIGN PLATFORM_DIR THREADS SYNTH_PERIOD CORE_PERIOD SETUP_MARGIN UTILIZATION MACRO_AREA

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF ?= signoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d.get("inc", [])))' 2>/dev/null)
SDC_FILES := constraints/func.sdc constraints/shift.sdc
SETUP := flow/csm/setup.tcl $(SDC_FILES)

.PHONY: all synth floorplan pdn global_place place ci-flow check-floorplan check-floorplan-bad early clean-flow

all: place

# STAGE FINGERPRINTS
# A stage reruns when the contents of its inputs change, never on dates alone,
# because a new checkout of the same build folder brings new dates to every
# source. Each fingerprint holds the previous stage's fingerprint, so a change
# ripples down the chain.
define fingerprint
	@mkdir -p $(BUILD)/hash
	@{ echo "$(2)"; cat $(1); } | md5sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

FORCE:

$(BUILD)/hash/synth.md5: FORCE
	$(call fingerprint,$(DESIGN) $(RTL_FILES) flow/synth.tcl,$(SYNTH_PERIOD) $(PLATFORM_DIR))

$(BUILD)/hash/floorplan.md5: $(BUILD)/hash/synth.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/floorplan.tcl,$(UTILIZATION) $(MACRO_AREA) $(CORE_PERIOD))

$(BUILD)/hash/pdn.md5: $(BUILD)/hash/floorplan.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/pdn.tcl,)

$(BUILD)/hash/global_place.md5: $(BUILD)/hash/pdn.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/global_place.tcl,$(CORE_PERIOD))

$(BUILD)/hash/place.md5: $(BUILD)/hash/global_place.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/place.tcl flow/picture.py,$(CORE_PERIOD) $(SETUP_MARGIN))

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/hash/synth.md5
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(YOSYS) -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log >/dev/null \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 'Chip area for top module' $(BUILD)/reports/synth_area.txt | head -2

$(BUILD)/2_floorplan.odb: $(BUILD)/hash/floorplan.md5 $(BUILD)/1_synth.v
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/csm/floorplan.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/2_floorplan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(BUILD)/hash/pdn.md5 $(BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/csm/pdn.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/3_pdn.log; exit 1; }

$(BUILD)/4_global_place.odb: $(BUILD)/hash/global_place.md5 $(BUILD)/3_pdn.odb
	$(OPENROAD) -log $(BUILD)/logs/4_global_place.log flow/csm/global_place.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/4_global_place.log; exit 1; }

$(BUILD)/5_place.odb: $(BUILD)/hash/place.md5 $(BUILD)/4_global_place.odb
	$(OPENROAD) -log $(BUILD)/logs/5_place.log flow/csm/place.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/5_place.log; exit 1; }
	$(PYTHON_EXE) flow/picture.py $(BUILD)/5_place.def $(BUILD)/reports/5_place.png

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb

# CHECKS
# The flow checks run on the globally placed database and fail on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
$(BUILD)/reports/flow_checks.txt: $(BUILD)/4_global_place.odb flow/csm/checks.tcl $(SETUP)
	$(OPENROAD) -log $(BUILD)/logs/flow_checks.log flow/csm/checks.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/flow_checks.log; exit 1; }

ci-flow: $(BUILD)/reports/flow_checks.txt check-floorplan check-floorplan-bad

check-floorplan: $(BUILD)/4_global_place.odb
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  || { tail -5 $(BUILD)/logs/check_floorplan.log; exit 1; }

# A copy of the placed database with one DSI pin moved to the south edge must
# fail the floorplan check.
check-floorplan-bad: $(BUILD)/4_global_place.odb
	@mkdir -p $(BUILD)/bad
	$(OPENROAD) -log $(BUILD)/logs/bad_pin.log scripts/check_floorplan_bad.tcl >/dev/null
	@if CHECK_DB=$(BUILD)/bad/south_pin.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_bad.log \
	    scripts/check_floorplan.tcl >/dev/null; then \
	  echo "check_floorplan passed a database with a pin on the south edge"; exit 1; \
	else \
	  grep 'FAIL' $(BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan failed the bad database, as it must"; \
	fi

EARLY_DB ?= $(BUILD)/4_global_place.odb
early: $(EARLY_DB)
	$(SIGNOFF) run signoff/csm.toml --early $(EARLY_DB)

clean-flow:
	rm -rf $(BUILD)
