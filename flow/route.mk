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

# -----------------------------------------------------------------------------
# Routed slack
# -----------------------------------------------------------------------------

# Sign-off reads the files named under [files] in its configuration
slack: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j $(NUM_CORES) --out $(SLACK_OUT)
