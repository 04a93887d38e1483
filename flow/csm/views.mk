# HAND-OFF VIEWS
# The views of one routed revision, from its final database and GDS. The ECO
# revision passes its own database, GDS, folder and period.
VIEW_DB ?= $(BUILD)/8_final.odb
VIEW_GDS ?= $(BUILD)/8_final.gds
VIEW_OUT ?= $(BUILD)/views
VIEW_PERIOD ?= $(CORE_PERIOD)

VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/csm_$(corner).spef)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/csm_$(corner).lib)
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/csm_$(mode).sdc)
VIEW_FILES = $(VIEW_OUT)/csm.gds $(VIEW_OUT)/csm.lef $(VIEW_OUT)/csm.v $(VIEW_OUT)/pins.rst \
  $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)
VIEW_SCRIPTS = flow/csm/views_layout.tcl flow/csm/views_pins.tcl flow/csm/views_setup.tcl \
  flow/csm/views_liberty.tcl flow/csm/views_sdc.tcl
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEW_OUT) VIEW_PERIOD=$(VIEW_PERIOD)

.PHONY: views views-bad

# The views rebuild when the database, the period or the contents of their
# scripts and constraints change.
$(VIEW_OUT)/views.md5: FORCE
	@mkdir -p $(VIEW_OUT)/logs $(VIEW_OUT)/reports
	$(call fingerprint,$(VIEW_SCRIPTS) $(SDC_FILES) /opt/signoff/sdc.tcl,$(VIEW_PERIOD) $(VIEW_DB) $(PLATFORM_DIR))

$(VIEW_OUT)/csm.gds: $(VIEW_GDS) $(VIEW_OUT)/views.md5
	cp $< $@

# Abstract, netlist, pin table and parasitics come from one session.
$(VIEW_OUT)/csm.lef $(VIEW_OUT)/csm.v $(VIEW_OUT)/pins.rst $(VIEW_SPEF) &: $(VIEW_DB) $(VIEW_OUT)/views.md5
	@rm -f $(VIEW_OUT)/logs/layout.log
	$(VIEW_ENV) $(OPENROAD) -log $(VIEW_OUT)/logs/layout.log flow/csm/views_layout.tcl >/dev/null \
	  || { tail -20 $(VIEW_OUT)/logs/layout.log; exit 1; }

# Each corner's timing model comes from a session with that corner's cells
# alone, in the functional mode.
$(VIEW_OUT)/csm_%.lib: $(VIEW_OUT)/csm_%.spef $(VIEW_DB) $(VIEW_OUT)/views.md5
	@rm -f $(VIEW_OUT)/logs/liberty_$*.log
	$(VIEW_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(VIEW_OUT)/logs/liberty_$*.log flow/csm/views_liberty.tcl >/dev/null \
	  || { tail -20 $(VIEW_OUT)/logs/liberty_$*.log; exit 1; }

# Each mode's constraints are written at the slow corner, where the port
# budgets' reference register is chosen.
$(VIEW_OUT)/csm_%.sdc: $(VIEW_OUT)/csm_SS.spef $(VIEW_DB) $(VIEW_OUT)/views.md5
	@rm -f $(VIEW_OUT)/logs/sdc_$*.log
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_MODE=$* $(OPENROAD) -log $(VIEW_OUT)/logs/sdc_$*.log flow/csm/views_sdc.tcl >/dev/null \
	  || { tail -20 $(VIEW_OUT)/logs/sdc_$*.log; exit 1; }

views: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEW_OUT) $(VIEW_PERIOD) >$(VIEW_OUT)/reports/check_views.txt \
	  || { cat $(VIEW_OUT)/reports/check_views.txt; exit 1; }
	@cat $(VIEW_OUT)/reports/check_views.txt

# A folder holding every view but the fast corner's Liberty must fail the
# view check.
views-bad: $(VIEW_FILES)
	@rm -rf $(BUILD)/bad/views
	@mkdir -p $(BUILD)/bad/views
	@$(foreach file,$(filter-out %/csm_FF.lib,$(VIEW_FILES)),ln -s $(abspath $(file)) $(BUILD)/bad/views/;)
	@if tclsh scripts/check_views.tcl $(BUILD)/bad/views $(VIEW_PERIOD) >$(BUILD)/bad/check_views.txt 2>&1; then \
	  echo "the view check passed a folder without the fast corner's Liberty"; exit 1; \
	elif grep 'FAIL missing csm_FF.lib' $(BUILD)/bad/check_views.txt; then \
	  echo "the view check failed the folder without the fast corner's Liberty, as it must"; \
	else \
	  echo "the view check failed the bad folder for another reason"; tail -5 $(BUILD)/bad/check_views.txt; exit 1; \
	fi
