# -----------------------------------------------------------------------------
# route.mk
# Clock tree, routing, GDS and routed slack targets
# -----------------------------------------------------------------------------

SLACK_OUT ?= build/signoff_slack
TIMING_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR)

.PHONY: cts clock_report clock_report_bad global_route route gds picture_route slack

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/clock_tree_cts.rpt

$(STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS) FORCE
	$(call STAMP)

$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc &: $(STAMPS)/cts.sum
	$(STOCK_FLOW) clean_cts
	$(STOCK_FLOW) do-cts
	$(call WRITE_DEFS,4_cts)

# Insertion delay, skew and port register spread at each corner, after the
# tree and on the routed database
clock_report: $(FLOW_REPORTS)/clock_tree_cts.rpt $(FLOW_REPORTS)/clock_tree_route.rpt

$(FLOW_REPORTS)/clock_tree_cts.rpt: $(FLOW_RESULTS)/4_cts.odb scripts/clock_tree.tcl
	mkdir -p $(FLOW_REPORTS)
	$(TIMING_ENV) ODB_FILE=$< SDC_FILE=$(FLOW_RESULTS)/4_cts.sdc REPORT_FILE=$@ \
	  $(PNR_CMD) scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	cat $@

$(FLOW_REPORTS)/clock_tree_route.rpt: $(FLOW_RESULTS)/6_final.gds scripts/clock_tree.tcl
	mkdir -p $(FLOW_REPORTS)
	$(TIMING_ENV) ODB_FILE=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$(FLOW_RESULTS)/6_final.sdc \
	  SPEF_FILE=$(FLOW_RESULTS)/6_final.spef REPORT_FILE=$@ \
	  $(PNR_CMD) scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	cat $@

# The placed database has no tree, so the report must refuse it
clock_report_bad: $(FLOW_RESULTS)/3_place.odb
	! $(TIMING_ENV) ODB_FILE=$< SDC_FILE=$(FLOW_RESULTS)/3_place.sdc REPORT_FILE=$(FLOW_BUILD)/no_tree.rpt \
	  $(PNR_CMD) scripts/clock_tree.tcl > $(FLOW_BUILD)/no_tree.log 2>&1
	grep -q 'has no tree' $(FLOW_BUILD)/no_tree.log
	@echo "clock_tree.tcl fails on a database without a tree, as it must"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global routing is a stage of its own, so that congestion and timing can be
# judged before the detailed router is started.
global_route: $(FLOW_RESULTS)/5_1_grt.odb

$(STAMPS)/global_route.sum: $(FLOW_RESULTS)/4_cts.odb $(FLOW_SCRIPTS) FORCE
	$(call STAMP)

$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc &: $(STAMPS)/global_route.sum
	$(STOCK_FLOW) clean_route
	$(STOCK_FLOW) do-5_1_grt
	$(call WRITE_DEFS,5_1_grt)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc &: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	$(STOCK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call WRITE_DEFS,5_route)

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------

# The final report stage writes 6_final.def and the netlist itself. The GDS
# holds the cells' and the SRAMs' layouts.
gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/clock_tree_route.rpt

# Metal fill follows the platform's rules on the block's own layers
$(FLOW_BUILD)/fill.json: $(PLATFORM_DIR)/fill.json scripts/fill_config.py
	python3 scripts/fill_config.py $< $@

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds &: $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/fill.json
	rm -f $(FLOW_RESULTS)/6_*
	$(STOCK_FLOW) FILL_CONFIG=$(abspath $(FLOW_BUILD)/fill.json) do-finish
	$(STOCK_FLOW) do-gds

picture_route: $(FLOW_REPORTS)/stubcomp_route.png

$(FLOW_REPORTS)/stubcomp_route.png: $(FLOW_RESULTS)/6_final.def flow/picture.tcl
	mkdir -p $(FLOW_REPORTS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) openroad -no_splash -exit flow/picture.tcl > $@.log 2>&1

# The gcell edges that global routing left congested, over the placed cells
.PHONY: picture_congestion

picture_congestion: $(FLOW_REPORTS)/stubcomp_congestion.png

$(FLOW_REPORTS)/stubcomp_congestion.png: $(FLOW_RESULTS)/5_1_grt.odb flow/picture_congestion.tcl
	mkdir -p $(FLOW_REPORTS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/5_1_grt.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  CONGESTION_REPORT=$(FLOW_REPORTS)/ihp-sg13g2/stubcomp/$(FLOW_VARIANT)/congestion.rpt \
	  SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) openroad -no_splash -exit flow/picture_congestion.tcl > $@.log 2>&1

# The spare cells alone, with the SRAMs, in the final layout
.PHONY: picture_spares

picture_spares: $(FLOW_REPORTS)/stubcomp_spares.png

$(FLOW_REPORTS)/stubcomp_spares.png: $(FLOW_RESULTS)/6_final.def flow/picture_spares.tcl
	mkdir -p $(FLOW_REPORTS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) openroad -no_splash -exit flow/picture_spares.tcl > $@.log 2>&1

# -----------------------------------------------------------------------------
# Routed slack
# -----------------------------------------------------------------------------

# Sign-off reads the files named under [files] in its configuration
slack: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j $(NUM_CORES) --out $(SLACK_OUT)

# -----------------------------------------------------------------------------
# Worst paths on record
# -----------------------------------------------------------------------------

# The routed block timed with the parasitics of a sign-off run (WORST_RUN, the
# folder that holds its parasitics/): the five worst setup paths at the slow
# corner in func, the worst in shift, the worst from an SRAM, and the five
# worst hold paths at the fast corner in each mode, split into latency,
# launch, cells and wires. The
# setup paths are timed again with all wire capacitance raised by 10%, a bound
# for the ECO's 10% on Metal2 to Metal5.
WORST_RUN ?= $(BUILD)/signoff/stubcomp
WORST_ODB ?= $(FLOW_RESULTS)/6_final.odb
WORST_OUT ?= $(BUILD)/worst_paths
WORST_ENV  = $(TIMING_ENV) ODB_FILE=$(WORST_ODB)

.PHONY: worst_paths

worst_paths: $(WORST_ODB)
	mkdir -p $(WORST_OUT)
	slow=$$(ls $(WORST_RUN)/parasitics/slow_*.spef) && fast=$$(ls $(WORST_RUN)/parasitics/fast_*.spef) && \
	sed '0,/^\*C_UNIT/s/^\*C_UNIT \([0-9.]*\) PF/echo "*C_UNIT $$(echo "\1 * 1.10" | bc -l) PF"/e' $$slow > $(WORST_OUT)/slow_cap110.spef && \
	grep -m1 '^\*C_UNIT' $$slow $(WORST_OUT)/slow_cap110.spef && \
	for job in "func slow max 5 $$slow setup_func" "func slow max 5 $(WORST_OUT)/slow_cap110.spef setup_func_cap110" \
	           "shift slow max 1 $$slow setup_shift" "func fast min 5 $$fast hold_func" "shift fast min 5 $$fast hold_shift" \
	           "func slow max 1 $$slow setup_sram *u_sram.u_macro"; do \
	  set -- $$job; \
	  $(WORST_ENV) MODE=$$1 CORNER=$$2 DELAY=$$3 COUNT=$$4 SPEF_FILE=$$5 JSON_FILE=$(WORST_OUT)/$$6.json FROM_CELLS="$$7" \
	    $(PNR_CMD) scripts/worst_paths.tcl > $(WORST_OUT)/$$6.log 2>&1 || { tail -20 $(WORST_OUT)/$$6.log; exit 1; }; \
	done
	{ python3 scripts/worst_paths.py $(WORST_OUT)/setup_func.json --count 5 --against $(WORST_OUT)/setup_func_cap110.json \
	    --title "Setup, func, slow corner (Other: all wire capacitance +10%)" && echo && \
	  python3 scripts/worst_paths.py $(WORST_OUT)/setup_shift.json --count 1 --title "Setup, shift, slow corner" && echo && \
	  python3 scripts/worst_paths.py $(WORST_OUT)/setup_sram.json --count 1 --title "Setup from an SRAM, func, slow corner" && echo && \
	  python3 scripts/worst_paths.py $(WORST_OUT)/hold_func.json --count 5 --title "Hold, func, fast corner" && echo && \
	  python3 scripts/worst_paths.py $(WORST_OUT)/hold_shift.json --count 5 --title "Hold, shift, fast corner"; } \
	  > $(WORST_OUT)/worst_paths.rst
	grep -h -A1 "^wns\|^tns" $(WORST_OUT)/*.log || true
	cat $(WORST_OUT)/worst_paths.rst

# The worst paths taken apart stage by stage (scripts/path_stages.tcl and .py):
# for each stage the instance, cell and drive, fanout, load (pin plus wire),
# input slew, wire and cell delay, the sum so far, the reach to the next
# stage and the place, for the STAGES_COUNT worst paths of one mode, corner
# and delay, with the sign-off's parasitics in WORST_RUN (STAGES_RUN), and
# again with all wire capacitance raised by 10% as worst_paths does. Fails
# where an input is missing or no path is found.
STAGES_RUN    ?= $(WORST_RUN)
STAGES_OUT    ?= $(WORST_OUT)/path_stages
STAGES_MODE   ?= func
STAGES_CORNER ?= slow
STAGES_DELAY  ?= max
STAGES_COUNT  ?= 1
STAGES_NAME    = $(if $(filter max,$(STAGES_DELAY)),setup,hold)_$(STAGES_MODE)_$(STAGES_CORNER)

.PHONY: path_stages

path_stages: $(WORST_ODB)
	mkdir -p $(STAGES_OUT)
	spef=$$(ls $(STAGES_RUN)/parasitics/$(STAGES_CORNER)_*.spef) && test -n "$$spef" && \
	sed '0,/^\*C_UNIT/s/^\*C_UNIT \([0-9.]*\) PF/echo "*C_UNIT $$(echo "\1 * 1.10" | bc -l) PF"/e' $$spef \
	  > $(STAGES_OUT)/$(STAGES_CORNER)_cap110.spef && \
	for job in "$$spef $(STAGES_NAME)" "$(STAGES_OUT)/$(STAGES_CORNER)_cap110.spef $(STAGES_NAME)_cap110"; do \
	  set -- $$job; \
	  $(WORST_ENV) MODE=$(STAGES_MODE) CORNER=$(STAGES_CORNER) DELAY=$(STAGES_DELAY) COUNT=$(STAGES_COUNT) \
	    SPEF_FILE=$$1 JSON_FILE=$(STAGES_OUT)/$$2.json REPORT_FILE=$(STAGES_OUT)/$$2.rpt \
	    $(PNR_CMD) scripts/path_stages.tcl > $(STAGES_OUT)/$$2.log 2>&1 || { tail -20 $(STAGES_OUT)/$$2.log; exit 1; }; \
	  python3 scripts/path_stages.py $(STAGES_OUT)/$$2.json --report $(STAGES_OUT)/$$2.rpt --count $(STAGES_COUNT) \
	    --title "$$2" > $(STAGES_OUT)/$$2.rst || exit 1; \
	done
	cat $(STAGES_OUT)/$(STAGES_NAME).rst
