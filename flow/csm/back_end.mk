# Detailed routing and the post-route repair run at fourteen threads, since
# nothing else runs beside them, the rest of the flow at THREADS; both counts
# are fixed so that runs repeat exactly.
ROUTE_THREADS ?= 14
ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# HOLD REPAIR SETTINGS
# Hold repair takes the kit's hold buffers (HB1xp67 to HB4xp67), which give
# about twice a BUFx2's delay at FF; HOLD_CELLS=buffers bars them, as the
# platform's dont-use list does. The margins are in ps over the
# constraints' hold uncertainty: the tree stage's on the placement estimate,
# the global stage's first and last repairs on the guides' estimate. Larger
# global margins buy scan and data hold buffers that sign-off's hold at FF
# does not need.
HOLD_CELLS ?= delay
HOLD_MARGIN_TREE ?= 5
HOLD_MARGIN_GLOBAL ?= 5
HOLD_MARGIN_LAST ?= 5
# The tree stage repairs setup once more after its hold repair, keeping every
# hold buffer (TREE_SETUP_PASSES=1 leaves that pass out).
TREE_SETUP_PASSES ?= 2
export HOLD_CELLS HOLD_MARGIN_TREE HOLD_MARGIN_GLOBAL HOLD_MARGIN_LAST TREE_SETUP_PASSES

# SRAM CLOCK
# SRAM_CLOCK=tap drives each SRAM clock pin from a tap chosen by its
# writers' arrival (flow/csm/sram_taps.tcl); the default hangs it on a
# sibling of the nearest ungated leaf buffer.
SRAM_CLOCK ?= sibling
export SRAM_CLOCK

# The tree builder's delay buffers ahead of the ungated flops' tree are
# taken off while those flops arrive later at FF than the gated ones
# (flow/csm/clock.tcl); CLOCK_BALANCE=builder keeps the builder's chain.
CLOCK_BALANCE ?= median
export CLOCK_BALANCE

# ROUTING SETTINGS
# The tree builder's double spacing stays on the ungated trunks only
# (flow/csm/global_route.tcl), since on the gated roots of the descriptor
# table it crowds the block's densest tiles; CLOCK_NDR=all keeps it on every
# root.
CLOCK_NDR ?= trunk
export CLOCK_NDR

.PHONY: clock global_route route repair eco finish gds route-picture eco-paths eco-paths-bad

# STAGE FINGERPRINTS
$(BUILD)/hash/clock.md5: $(BUILD)/hash/place.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/clock.tcl flow/csm/port_registers.tcl flow/csm/repair_hold.tcl flow/csm/sram_taps.tcl,$(CORE_PERIOD) $(SETUP_MARGIN) $(HOLD_CELLS) $(HOLD_MARGIN_TREE) $(SRAM_CLOCK) $(TREE_SETUP_PASSES) $(CLOCK_BALANCE))

$(BUILD)/hash/global_route.md5: $(BUILD)/hash/clock.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/global_route.tcl flow/csm/port_registers.tcl flow/csm/repair_hold.tcl,$(CORE_PERIOD) $(SETUP_MARGIN) $(HOLD_CELLS) $(HOLD_MARGIN_GLOBAL) $(HOLD_MARGIN_LAST) $(CLOCK_NDR))

$(BUILD)/hash/route.md5: $(BUILD)/hash/global_route.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/detail_route.tcl,$(CORE_PERIOD) $(ROUTE_THREADS))

$(BUILD)/hash/repair.md5: $(BUILD)/hash/route.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/post_route.tcl flow/csm/repair_hold.tcl flow/csm/port_registers.tcl,$(CORE_PERIOD) $(ROUTE_THREADS))

$(BUILD)/hash/eco.md5: $(BUILD)/hash/repair.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/eco.tcl flow/csm/port_registers.tcl,$(CORE_PERIOD) $(ECO_ROUNDS))

$(BUILD)/hash/finish.md5: $(BUILD)/hash/eco.md5 FORCE
	$(call fingerprint,$< $(SETUP) flow/csm/finish.tcl,)

# STAGES
$(BUILD)/6_clock.odb: $(BUILD)/hash/clock.md5 $(BUILD)/5_place.odb
	@rm -f $(BUILD)/logs/6_clock.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/6_clock.log flow/csm/clock.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/6_clock.log; exit 1; }
	@head -24 $(BUILD)/reports/6_clock.txt

$(BUILD)/7_global_route.odb: $(BUILD)/hash/global_route.md5 $(BUILD)/6_clock.odb
	@rm -f $(BUILD)/logs/7_global_route.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/7_global_route.log flow/csm/global_route.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/7_global_route.log; exit 1; }
	@cat $(BUILD)/reports/7_global_route.txt

# Detailed routing is the longest stage; it starts only from a global route
# without overflow.
$(BUILD)/7_route.odb: $(BUILD)/hash/route.md5 $(BUILD)/7_global_route.odb
	@rm -f $(BUILD)/logs/7_route.log
	THREADS=$(ROUTE_THREADS) $(TIMED) $(ROUTE_OPENROAD) -log $(BUILD)/logs/7_route.log flow/csm/detail_route.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/7_route.log; exit 1; }
	@head -20 $(BUILD)/reports/7_route.txt

# Slew and load misses left on the routed wires are repaired on the
# extraction, and only the touched nets are routed again.
# A run that the router ends on a pin without an access point (DRT-1231) is
# repeated, up to three times, with the nets of those pins unrouted as well.
$(BUILD)/7_repair.odb: $(BUILD)/hash/repair.md5 $(BUILD)/7_route.odb
	@rm -f $(BUILD)/logs/7_repair*.log
	@pins=""; for attempt in 1 2 3 4; do \
	  echo "post-route repair, attempt $$attempt, unrouted pins: $${pins:-none}"; \
	  if REPAIR_UNROUTE_PINS="$$pins" THREADS=$(ROUTE_THREADS) $(TIMED) $(ROUTE_OPENROAD) \
	      -log $(BUILD)/logs/7_repair.log flow/csm/post_route.tcl >/dev/null; then exit 0; fi; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231. Pin \(.*\) does not have access point.*/\1/p' $(BUILD)/logs/7_repair.log | head -1); \
	  if [ -z "$$pin" ] || [ $$attempt = 4 ]; then tail -30 $(BUILD)/logs/7_repair.log; exit 1; fi; \
	  mv $(BUILD)/logs/7_repair.log $(BUILD)/logs/7_repair_attempt$$attempt.log; \
	  pins="$$pins $$pin"; \
	done
	@cat $(BUILD)/reports/7_repair.txt

# Timing ECO on the routed database: threshold swaps on the extracted
# wires, which leave every wire in place, for at most ECO_ROUNDS rounds.
ECO_ROUNDS ?= 8
export ECO_ROUNDS
$(BUILD)/7_eco.odb: $(BUILD)/hash/eco.md5 $(BUILD)/7_repair.odb
	@rm -f $(BUILD)/logs/7_eco.log
	THREADS=$(ROUTE_THREADS) $(TIMED) $(ROUTE_OPENROAD) -log $(BUILD)/logs/7_eco.log flow/csm/eco.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/7_eco.log; exit 1; }
	@head -4 $(BUILD)/reports/7_eco.txt

# The final database, DEF and netlist come from one session; the GDS is
# streamed from that DEF by KLayout.
$(BUILD)/8_final.odb: $(BUILD)/hash/finish.md5 $(BUILD)/7_eco.odb
	@rm -f $(BUILD)/logs/8_final.log
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/8_final.log flow/csm/finish.tcl >/dev/null \
	  || { tail -30 $(BUILD)/logs/8_final.log; exit 1; }
	@head -20 $(BUILD)/reports/8_final.txt

# GDS
# KLayout reads the DEF with the platform's layer map and LEF, whose paths the
# technology file gives relative to the DEF's folder, and merges the cells'
# layout. The SRAM abstracts have no layout, so only fake* cells may stay
# empty; any other empty cell fails the stream.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb
	@rm -f $(BUILD)/logs/8_final_gds.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f %e -o $(BUILD)/logs/8_final_gds.seconds \
	  klayout -zz -rd design_name=csm -rd in_def=$(BUILD)/8_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >$(BUILD)/logs/8_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/8_final_gds.log; exit 1; }
	@if grep -E 'WARN.*(via|VIA)|ERROR' $(BUILD)/logs/8_final_gds.log; then \
	  echo "the GDS stream lost shapes or cells"; rm -f $@; exit 1; fi

# Picture of the routed block, signal layers M2 to M7, from the GDS.
$(BUILD)/reports/8_final.png: $(BUILD)/8_final.gds flow/route_picture.py
	$(PYTHON_EXE) flow/route_picture.py $< $@

route-picture: $(BUILD)/reports/8_final.png
clock: $(BUILD)/6_clock.odb
global_route: $(BUILD)/7_global_route.odb
route: $(BUILD)/7_route.odb
repair: $(BUILD)/7_repair.odb
eco: $(BUILD)/7_eco.odb
finish: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds

# ROUTE ITERATIONS
# Violations, minutes and memory of each detailed-routing iteration, with the
# densest 25 um tiles of each iteration's violation report; and once more on
# the global route's log, which holds no iteration and must fail.
.PHONY: route-iterations route-iterations-bad
$(BUILD)/reports/route_iterations.txt: $(BUILD)/7_route.odb scripts/route_iterations.py
	$(PYTHON) scripts/route_iterations.py $(BUILD)/logs/7_route.log --drc $(BUILD)/reports/7_route_drc.rpt >$@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

route-iterations: $(BUILD)/reports/route_iterations.txt

route-iterations-bad: $(BUILD)/7_global_route.odb
	@if $(PYTHON) scripts/route_iterations.py $(BUILD)/logs/7_global_route.log >$(BUILD)/logs/route_iterations_bad.txt 2>&1; then \
	  echo "route_iterations read iterations from the global route's log"; exit 1; \
	elif grep 'FAIL no detailed-route iteration' $(BUILD)/logs/route_iterations_bad.txt; then \
	  echo "route_iterations failed the global route's log, as it must"; \
	else \
	  echo "route_iterations failed the global route's log for another reason"; cat $(BUILD)/logs/route_iterations_bad.txt; exit 1; \
	fi

# ECO PATHS
# Endpoints under the ECO's step of slack at 943 ps on the final
# database, and the cells on their paths, against 4% of the instances.
ECO_DB ?= $(BUILD)/8_final.odb
$(BUILD)/reports/eco_paths.txt: $(ECO_DB) scripts/count_eco_paths.tcl
	@rm -f $(BUILD)/logs/eco_paths.log
	ECO_DB=$(ECO_DB) $(OPENROAD) -log $(BUILD)/logs/eco_paths.log scripts/count_eco_paths.tcl >$@.new \
	  || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

eco-paths: $(BUILD)/reports/eco_paths.txt

# The placed database has no clock tree, so the count must refuse it.
eco-paths-bad: $(BUILD)/5_place.odb
	@rm -f $(BUILD)/logs/eco_paths_bad.log $(BUILD)/logs/eco_paths_bad.err
	@if ECO_DB=$(BUILD)/5_place.odb $(OPENROAD) -log $(BUILD)/logs/eco_paths_bad.log scripts/count_eco_paths.tcl \
	    >$(BUILD)/logs/eco_paths_bad.err 2>&1; then \
	  echo "count_eco_paths counted a database without a clock tree"; exit 1; \
	elif grep 'no clock tree' $(BUILD)/logs/eco_paths_bad.err; then \
	  echo "count_eco_paths refused the database without a clock tree, as it must"; \
	else \
	  echo "count_eco_paths failed the placed database for another reason"; tail -5 $(BUILD)/logs/eco_paths_bad.err; exit 1; \
	fi
