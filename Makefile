BUILD ?= build/csm
DESIGN ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
SYNTH_PERIOD ?= 909
CORE_PERIOD ?= 943
SETUP_MARGIN ?= 20
UTILIZATION ?= 0.56
MACRO_AREA ?= 11798
PYTHON ?= python3

export BUILD DESIGN PLATFORM_DIR THREADS SYNTH_PERIOD CORE_PERIOD SETUP_MARGIN UTILIZATION MACRO_AREA

# Each stage's wall time goes to logs/STAGE.seconds.
TIMED = /usr/bin/time -f %e -o $(BUILD)/logs/$(basename $(notdir $@)).seconds
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF ?= signoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(d["files"] + d.get("inc", [])))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files could be read from $(DESIGN))
endif
SDC_FILES := constraints/func.sdc constraints/shift.sdc
# The stages read the functional constraints only; the shift constraints are
# read by the flow checks and by sign-off.
SETUP := flow/csm/setup.tcl constraints/func.sdc

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn global_place place ci-flow check-floorplan check-floorplan-bad check-flow-bad ir-estimate power-sources early clean-flow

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
	$(call fingerprint,$(RTL_FILES) flow/synth.tcl,$(SYNTH_PERIOD) $(PLATFORM_DIR) $(RTL_FILES))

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
	$(TIMED) $(YOSYS) -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log >/dev/null \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 'Chip area for top module' $(BUILD)/reports/synth_area.txt | head -2

$(BUILD)/2_floorplan.odb: $(BUILD)/hash/floorplan.md5 $(BUILD)/1_synth.v
	@rm -f $(BUILD)/logs/2_floorplan.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/csm/floorplan.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/2_floorplan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(BUILD)/hash/pdn.md5 $(BUILD)/2_floorplan.odb
	@rm -f $(BUILD)/logs/3_pdn.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/csm/pdn.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/3_pdn.log; exit 1; }

$(BUILD)/4_global_place.odb: $(BUILD)/hash/global_place.md5 $(BUILD)/3_pdn.odb
	@rm -f $(BUILD)/logs/4_global_place.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/4_global_place.log flow/csm/global_place.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/4_global_place.log; exit 1; }

$(BUILD)/5_place.odb: $(BUILD)/hash/place.md5 $(BUILD)/4_global_place.odb
	@rm -f $(BUILD)/logs/5_place.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/5_place.log flow/csm/place.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/5_place.log; exit 1; }
	@grep -A14 'Final congestion report' $(BUILD)/logs/5_place.log >>$(BUILD)/reports/5_place.txt
	$(PYTHON_EXE) flow/picture.py $(BUILD)/5_place.def $(BUILD)/reports/5_place.png

# The legalized placement is held to the floorplan and scan targets too,
# including every cell's keep-out from the macros.
$(BUILD)/reports/check_floorplan_place.txt: $(BUILD)/5_place.odb scripts/check_floorplan.tcl
	@rm -f $(BUILD)/logs/check_floorplan_place.log
	CHECK_DB=$(BUILD)/5_place.odb LEGAL=1 $(OPENROAD) -log $(BUILD)/logs/check_floorplan_place.log \
	  scripts/check_floorplan.tcl >$@.new || { tail -5 $@.new; exit 1; }
	@mv $@.new $@

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb $(BUILD)/reports/check_floorplan_place.txt

# CHECKS
# The flow checks run on the globally placed database and fail on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
$(BUILD)/reports/flow_checks.txt: $(BUILD)/4_global_place.odb flow/csm/checks.tcl $(SETUP) $(SDC_FILES)
	@rm -f $(BUILD)/logs/flow_checks.log
	$(OPENROAD) -log $(BUILD)/logs/flow_checks.log flow/csm/checks.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/flow_checks.log; exit 1; }
	@cat $@

# A copy of the functional constraints with an exception on a pin that does
# not exist must fail the flow checks.
check-flow-bad: $(BUILD)/4_global_place.odb
	@mkdir -p $(BUILD)/bad
	@rm -f $(BUILD)/logs/flow_checks_bad.log $(BUILD)/logs/flow_checks_bad.err
	@{ cat constraints/func.sdc; echo 'set_false_path -hold -to [get_pins u_regs/no_such_flop/D]'; } >$(BUILD)/bad/func.sdc
	@if FUNC_SDC=$(BUILD)/bad/func.sdc $(OPENROAD) -log $(BUILD)/logs/flow_checks_bad.log flow/csm/checks.tcl >$(BUILD)/logs/flow_checks_bad.err 2>&1; then \
	  echo "the flow checks passed a constraint that matches nothing"; exit 1; \
	elif grep 'matches nothing' $(BUILD)/logs/flow_checks_bad.err; then \
	  echo "the flow checks failed the constraint that matches nothing, as they must"; \
	else \
	  echo "the flow checks failed the bad constraints for another reason"; tail -5 $(BUILD)/logs/flow_checks_bad.err; exit 1; \
	fi

ci-flow: $(BUILD)/reports/flow_checks.txt check-floorplan check-floorplan-bad check-flow-bad

check-floorplan: $(BUILD)/4_global_place.odb
	@rm -f $(BUILD)/logs/check_floorplan.log
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  || { tail -5 $(BUILD)/logs/check_floorplan.log; exit 1; }

# A copy of the placed database with one DSI pin moved to the south edge and
# the die one track wider must fail the floorplan check.
check-floorplan-bad: $(BUILD)/4_global_place.odb
	@mkdir -p $(BUILD)/bad
	@rm -f $(BUILD)/logs/bad_pin.log $(BUILD)/logs/check_floorplan_bad.log
	$(OPENROAD) -log $(BUILD)/logs/bad_pin.log flow/move_pin_south.tcl >/dev/null
	@if CHECK_DB=$(BUILD)/bad/south_pin.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_bad.log \
	    scripts/check_floorplan.tcl >/dev/null; then \
	  echo "check_floorplan passed a database with a pin on the south edge and a wider die"; exit 1; \
	elif grep 'FAIL pins_on_south_edge' $(BUILD)/logs/check_floorplan_bad.log && grep 'FAIL die_outline_um' $(BUILD)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan failed the database with a pin on the south edge and a wider die, as it must"; \
	else \
	  echo "check_floorplan failed the bad database for another reason"; tail -5 $(BUILD)/logs/check_floorplan_bad.log; exit 1; \
	fi

# A static drop estimate on the placed block, from bumps 50 um apart. It is a
# guide for the grid; the sign-off drop comes from the workload's activity.
ir-estimate: $(BUILD)/5_place.odb
	@rm -f $(BUILD)/logs/ir_estimate.log
	$(OPENROAD) -log $(BUILD)/logs/ir_estimate.log flow/csm/ir_estimate.tcl >/dev/null \
	  || { tail -20 $(BUILD)/logs/ir_estimate.log; exit 1; }
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(BUILD)/logs/ir_estimate.log | tee -a $(BUILD)/reports/ir_estimate.txt

# The [power] sources of signoff/csm.toml, taken from the M9 straps.
power-sources: $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/csm/power_sources.tcl >/dev/null
	@cat $(BUILD)/reports/power_sources.toml

EARLY_DB ?= $(BUILD)/4_global_place.odb
EARLY_OUT ?= build/signoff/csm.early
early: $(EARLY_DB)
	$(SIGNOFF) run signoff/csm.toml -D build=$(BUILD) --early $(EARLY_DB) --out $(EARLY_OUT) -j $(THREADS)

clean-flow:
	rm -rf $(BUILD)

# FUNCTION AND OWN CHECKS
SIGNOFF_OUT ?= build/signoff
# Extra words for the whole sign-off runs, such as --record or --release.
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-early check-reset-x check-scan-shift check-scan-capture check-final

ci-function:
	$(SIGNOFF) run signoff/csm.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# The bench cannot set parameters, so it is built once more outside sign-off
# on a copy of the RTL with 16 descriptor entries, the fewest that the
# specification accepts, and given the runs whose outcome depends on the table
# size. The kit's SRAM models OR each write into the stored word, so copies
# that store the written data are used. The clock gate cell is the reset
# check's model. ENTRIES16_RTL names another RTL folder to copy.
ENTRIES16 = $(BUILD)/entries16
ENTRIES16_RTL ?= rtl
ENTRIES16_RUNS ?= overflow \
  rate_17,rate_18,rate_24,rate_33,rate_40,rate_48,rate_64 \
  abort_vss_wait,abort_vss_next,lost_vss,lost_vss_long,enable_late,next_abort,next_abort_stall \
  fatal_in_frame,stop_mid_frame,buffer_release \
  start_rate_1,start_rate_4,slices8_in_step,slices8_in_step_split \
  table_cut_16 table_cut_stall table_loss_16 hold_0 \
  bound_4096,bound_4096_909,lead_4096_1795,lead_4096_1795_909 \
  bound_3840,bound_3840_909,lead_3840_1683,lead_3840_1683_909 \
  bound_3584,bound_3584_909 bound_2048x2,bound_2048x2_909
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
ENTRIES16_PERIOD_NS ?= $(BENCH_PERIOD_NS)

# Bench runs: $(1) bench, $(2) runs, $(3) clock period in ns, $(4) log folder,
# $(5) descriptor entries
define bench_runs
	@failed=0; \
	for run in $(2); do \
	  log=$(4)/$$run.log; \
	  if timeout 600 $(1) +test=$$run +period_ns=$(3) >$$log 2>&1 \
	      && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run at $(3) ns with $(5) entries"; \
	  else \
	    echo "FAIL $$run at $(3) ns with $(5) entries: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed with $(5) descriptor entries at $(3) ns"; exit 1; }
endef

.PHONY: bench-entries16 bench-909

bench-entries16:
	@[ -n "$(BENCH_TOP)" ] && [ -n "$(BENCH_FILES)" ] && [ -n "$(BENCH_PERIOD_NS)" ] \
	  || { echo "no bench or clock period in $(DESIGN)"; exit 1; }
	rm -rf $(ENTRIES16)
	mkdir -p $(ENTRIES16)
	cp -r $(ENTRIES16_RTL) $(ENTRIES16)/rtl
	sed -i 's/^\( *parameter int DESC_ENTRIES = \)[0-9]*$$/\116/' $(ENTRIES16)/rtl/csm.sv
	@grep -q '^ *parameter int DESC_ENTRIES = 16$$' $(ENTRIES16)/rtl/csm.sv \
	  || { echo "no DESC_ENTRIES parameter line in $(ENTRIES16_RTL)/csm.sv"; exit 1; }
	@for macro in fakeram_256x64 fakeram_256x128; do \
	  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(PLATFORM_DIR)/verilog/$$macro.v >$(ENTRIES16)/$$macro.v || exit 1; \
	  grep -q '<= (wd_in);' $(ENTRIES16)/$$macro.v || { echo "no write statement found in $$macro.v"; exit 1; }; \
	done
	sed -n '/^module ICGx1_ASAP7_75t_L/,/^endmodule/p' tests/reset_x/reset_x_tb.sv >$(ENTRIES16)/clock_gate_cell.sv
	@grep -q '^endmodule' $(ENTRIES16)/clock_gate_cell.sv || { echo "no clock gate model in tests/reset_x"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --x-assign unique --x-initial unique --top-module $(BENCH_TOP) --Mdir $(ENTRIES16)/obj -o bench \
	  $(ENTRIES16)/fakeram_256x64.v $(ENTRIES16)/fakeram_256x128.v $(ENTRIES16)/clock_gate_cell.sv \
	  $(ENTRIES16)/rtl/models/fakeregfile_128x64.sv $(patsubst rtl/%,$(ENTRIES16)/rtl/%,$(RTL_FILES)) $(BENCH_FILES) \
	  >$(ENTRIES16)/build.log 2>&1 || { tail -20 $(ENTRIES16)/build.log; exit 1; }
	$(call bench_runs,$(ENTRIES16)/obj/bench,$(ENTRIES16_RUNS),$(ENTRIES16_PERIOD_NS),$(ENTRIES16),16)

# 909 PS CASES
# The cases with the ready pattern of the 909 ps clock, which sign-off and
# bench-entries16 run at 943 ps, are run at 909 ps as well, on the 48-entry
# bench and on a 16-entry bench of their own. The 16-entry bench is built in a
# folder apart from bench-entries16, so that both can run under make -j. The
# eight-slice case is left out at 16 entries, because a 16-entry table holds
# link 1 to about one line of eight slices and overflows first.
FAST_PERIOD_NS ?= 0.909
CASES_909 := $(sort $(patsubst tests/cases/%_commands.hex,%,$(wildcard tests/cases/*_909_commands.hex)))
ENTRIES16_EXCEPTIONS_909 = bound_512x8_909
ENTRIES16_RUNS_909 = $(filter-out $(ENTRIES16_EXCEPTIONS_909),$(CASES_909))

.PHONY: bench-909-entries48 bench-909-entries16

bench-909: bench-909-entries48 bench-909-entries16

bench-909-entries48:
	@[ -n "$(CASES_909)" ] || { echo "no *_909 cases in tests/cases"; exit 1; }
	$(MAKE) --no-print-directory $(ENTRIES48_BENCH)
	$(call bench_runs,$(ENTRIES48_BENCH),$(CASES_909),$(FAST_PERIOD_NS),$(ENTRIES48),48)

bench-909-entries16:
	@[ -n "$(ENTRIES16_RUNS_909)" ] || { echo "no *_909 cases in tests/cases"; exit 1; }
	$(MAKE) --no-print-directory bench-entries16 ENTRIES16=$(BUILD)/entries16_909 \
	  ENTRIES16_RUNS="$(ENTRIES16_RUNS_909)" ENTRIES16_PERIOD_NS=$(FAST_PERIOD_NS)

ci-early: $(BUILD)/4_global_place.odb
	$(SIGNOFF) run signoff/csm.toml -D build=$(BUILD) --early $(BUILD)/4_global_place.odb --out $(SIGNOFF_OUT)/ci-early -j $(THREADS)

check-reset-x:
	scripts/check_reset_x.sh --out $(BUILD)/reset_x
	@if scripts/check_reset_x.sh --bad --out $(BUILD)/reset_x_bad >$(BUILD)/reset_x_bad.log 2>&1; then \
	  echo "the reset check passed with the core reset left out"; exit 1; \
	else \
	  echo "the reset check failed with the core reset left out, as it must"; \
	fi

# Scan shift through all sixteen chains of the final database, whose chains
# the tree stage ordered by clock leaf, and once more with a chain broken,
# which must fail.
check-scan-shift: $(BUILD)/8_final.odb
	scripts/check_scan_shift.sh --out $(BUILD)/scan --chains $(BUILD)/reports/scan_chains_tree.txt $(BUILD)/8_final.odb
	@if scripts/check_scan_shift.sh --bad --out $(BUILD)/scan_bad --chains $(BUILD)/reports/scan_chains_tree.txt \
	    $(BUILD)/8_final.odb >$(BUILD)/logs/scan_shift_bad.log 2>&1; then \
	  echo "the scan shift check passed with chain 5 broken"; exit 1; \
	else \
	  echo "the scan shift check failed with chain 5 broken, as it must"; \
	fi

# Capture of a held register-port write on the final netlist, and once more
# with the read-data clock gate enabled on every access, which must fail.
# CAPTURE_BUILD names the folder of the revision under test.
CAPTURE_BUILD ?= $(BUILD)
check-scan-capture: $(CAPTURE_BUILD)/8_final.odb
	scripts/check_scan_capture.sh --out $(CAPTURE_BUILD)/scan_capture --chains $(CAPTURE_BUILD)/reports/scan_chains_tree.txt \
	  $(CAPTURE_BUILD)/8_final.odb
	@if scripts/check_scan_capture.sh --bad --out $(CAPTURE_BUILD)/scan_capture_bad --chains $(CAPTURE_BUILD)/reports/scan_chains_tree.txt \
	    $(CAPTURE_BUILD)/8_final.odb >$(CAPTURE_BUILD)/logs/scan_capture_bad.log 2>&1; then \
	  echo "the scan capture check passed with read data loaded on every access"; exit 1; \
	elif grep -q "^wrong after the capture: .*acknowledge_rdata" $(CAPTURE_BUILD)/logs/scan_capture_bad.log; then \
	  echo "the scan capture check failed on acknowledge_rdata with read data loaded on every access, as it must"; \
	else \
	  tail -3 $(CAPTURE_BUILD)/logs/scan_capture_bad.log; echo "the scan capture check failed, but not on acknowledge_rdata"; exit 1; \
	fi

# Final utilization and SLVT share of the final database, and once more with
# every LVT cell turned SLVT, which must fail.
check-final: $(BUILD)/8_final.odb
	CHECK_DB=$(BUILD)/8_final.odb $(OPENROAD) -log $(BUILD)/logs/check_final.log scripts/check_final.tcl \
	  || { tail -5 $(BUILD)/logs/check_final.log; exit 1; }
	@if BAD_SLVT=1 CHECK_DB=$(BUILD)/8_final.odb $(OPENROAD) -log $(BUILD)/logs/check_final_bad.log \
	    scripts/check_final.tcl >/dev/null 2>&1; then \
	  echo "the final check passed a database of SLVT cells"; exit 1; \
	elif grep 'FAIL slvt_share' $(BUILD)/logs/check_final_bad.log; then \
	  echo "the final check failed the database of SLVT cells, as it must"; \
	else \
	  echo "the final check failed the bad database for another reason"; tail -5 $(BUILD)/logs/check_final_bad.log; exit 1; \
	fi

# CELL ROLES
# Cells, area and hold buffers by role and cause, the SRAM clock pins against
# their writers at FF, and the sign-off's power on the workload summed by
# role, on the final database and the flow's extraction; and once more on the
# placed database, which has no clock tree and must be refused.
ROLES_DB ?= $(BUILD)/8_final.odb
ROLES_SPEF ?= $(patsubst %.odb,%.spef,$(ROLES_DB))
POWER_TABLE ?= $(SIGNOFF_OUT)/csm/power/instances.tsv
ROLES_REPORT ?= $(BUILD)/reports/cell_roles.txt
.PHONY: cell-roles cell-roles-bad
cell-roles: $(ROLES_DB) scripts/count_cell_roles.tcl
	@rm -f $(BUILD)/logs/cell_roles.log
	CHECK_DB=$(ROLES_DB) SPEF=$(ROLES_SPEF) POWER_TABLE=$(POWER_TABLE) REPORT=$(ROLES_REPORT) \
	  $(OPENROAD) -log $(BUILD)/logs/cell_roles.log scripts/count_cell_roles.tcl >/dev/null \
	  || { tail -5 $(BUILD)/logs/cell_roles.log; exit 1; }
	@cat $(ROLES_REPORT)

cell-roles-bad: $(BUILD)/5_place.odb
	@rm -f $(BUILD)/logs/cell_roles_bad.log $(BUILD)/logs/cell_roles_bad.err
	@if CHECK_DB=$(BUILD)/5_place.odb NO_POWER=1 REPORT=$(BUILD)/reports/cell_roles_bad.txt \
	    $(OPENROAD) -log $(BUILD)/logs/cell_roles_bad.log scripts/count_cell_roles.tcl >$(BUILD)/logs/cell_roles_bad.err 2>&1; then \
	  echo "count_cell_roles counted a database without a clock tree"; exit 1; \
	elif grep 'has no clock tree' $(BUILD)/logs/cell_roles_bad.err; then \
	  echo "count_cell_roles refused the database without a clock tree, as it must"; \
	else \
	  echo "count_cell_roles failed the placed database for another reason"; tail -5 $(BUILD)/logs/cell_roles_bad.err; exit 1; \
	fi

# HOLD MARGIN
# Hold slack at FF of the endpoints near a miss, on the flow's placement
# estimate and on the sign-off's extraction of the fast corner, on the final
# database; the estimate's optimism sets the tree stage's hold margin. Once
# more without the extraction, which must be refused.
HOLD_SPEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/csm/parasitics/FF.spef $(SIGNOFF_OUT)/csm/parasitics/*ff*.spef $(SIGNOFF_OUT)/csm/parasitics/*fast*.spef))
.PHONY: hold-margin hold-margin-bad
hold-margin: $(BUILD)/8_final.odb scripts/compare_hold_estimate.tcl
	@rm -f $(BUILD)/logs/hold_margin.log
	CHECK_DB=$(BUILD)/8_final.odb SPEF=$(HOLD_SPEF) REPORT=$(BUILD)/reports/hold_margin.txt \
	  $(OPENROAD) -log $(BUILD)/logs/hold_margin.log scripts/compare_hold_estimate.tcl >/dev/null \
	  || { tail -5 $(BUILD)/logs/hold_margin.log; exit 1; }
	@cat $(BUILD)/reports/hold_margin.txt

hold-margin-bad: $(BUILD)/8_final.odb
	@if CHECK_DB=$(BUILD)/8_final.odb SPEF=$(BUILD)/no_such.spef REPORT=$(BUILD)/reports/hold_margin_bad.txt \
	    $(OPENROAD) -log $(BUILD)/logs/hold_margin_bad.log scripts/compare_hold_estimate.tcl >$(BUILD)/logs/hold_margin_bad.err 2>&1; then \
	  echo "compare_hold_estimate ran without an extraction"; exit 1; \
	elif grep 'no extracted SPEF' $(BUILD)/logs/hold_margin_bad.err; then \
	  echo "compare_hold_estimate refused to run without an extraction, as it must"; \
	else \
	  echo "compare_hold_estimate failed for another reason"; tail -5 $(BUILD)/logs/hold_margin_bad.err; exit 1; \
	fi

# The test command of CI: function, the flow through global placement with its
# checks, the early sign-off of the placed database and the reset check.
ci: ci-function bench-entries16 bench-909 ci-flow ci-early check-reset-x

include model/murphi/Makefile.inc
include model/margin.mk

include flow/csm/back_end.mk
include flow/csm/views.mk
include eco/eco.mk

# WHOLE SIGN-OFF
# Rebuilds the base revision to the GDS, then the 909 ps ECO revision by its
# rounds on a copy of the base's final database, builds the views of both,
# and runs the sign-off command and the project's own checks on each. It
# takes hours and runs outside CI.
.PHONY: signoff signoff-base
signoff-base: gds route-picture eco-paths check-scan-shift check-scan-capture check-reset-x check-final views
	$(SIGNOFF) run signoff/csm.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/csm -j $(THREADS) $(SIGNOFF_ARGS)

signoff: signoff-base
	$(MAKE) eco-revision eco-touch eco-touch-bad eco-check-final eco-check-scan-shift \
	  eco-check-paths eco-check-paths-bad
	$(MAKE) check-scan-capture CAPTURE_BUILD=$(ECO_BUILD)
	$(MAKE) views VIEW_DB=$(ECO_BUILD)/8_final.odb VIEW_GDS=$(ECO_BUILD)/8_final.gds \
	  VIEW_OUT=$(ECO_BUILD)/views VIEW_PERIOD=$(ECO_PERIOD)
	$(MAKE) signoff-eco

# RELEASE
# One target builds both revisions and signs them off with --record, then
# applies the release bars, which compare each revision's figures with that
# record, in runs of their own. Run it in a clean checkout of one commit
# beside the locked files, with an empty build folder; release-bars applies
# the bars alone to databases that make signoff SIGNOFF_ARGS=--record left.
.PHONY: release release-bars
release:
	$(MAKE) signoff SIGNOFF_ARGS=--record
	$(MAKE) release-bars

release-bars:
	@test -f $(BUILD)/8_final.odb -a -f $(ECO_BUILD)/8_final.odb \
	  || { echo "release: no signed-off databases in $(BUILD); run make signoff SIGNOFF_ARGS=--record first"; exit 1; }
	$(SIGNOFF) run signoff/csm.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/csm_release -j $(THREADS) --release
	$(SIGNOFF) run signoff/csm_eco.toml -D build=$(ECO_BUILD) --out $(SIGNOFF_OUT)/csm_eco_release -j $(THREADS) --release
