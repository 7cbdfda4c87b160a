# -----------------------------------------------------------------------------
# metal.mk
# Revision B as a metal-only ECO
# -----------------------------------------------------------------------------

# Revision B as a metal-only change of the kit-update ECO's layout, as built
# up to release 1.4 (commit 0c57bcb). The Makefile no longer includes it:
# from release 1.5 revision B is laid out anew (flow/revision.mk). It reads
# the patched sources of eco/sources.mk.

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The reference of the equivalence check, at the settings of the base
METAL_SYNTH = $(METAL_BUILD)/synth/stubcomp.v

$(METAL_SYNTH): $(METAL_DESIGN) tools/synth.tcl $(FLOW_CONSTRAINTS)
	rm -f $@
	mkdir -p $(dir $@)
	env DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(dir $@) NUM_TABLES=$(NUM_TABLES) \
	  NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  SYNTH_SDC=constraints/stubcomp_func.sdc SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_CMD) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Mapping onto existing and spare cells
# -----------------------------------------------------------------------------

METAL_EDITS = $(METAL_BUILD)/edits.txt

$(METAL_EDITS): eco/metal_map.py $(ECO_RESULTS)/6_final.gds $(METAL_SYNTH)
	python3 eco/metal_map.py $(ECO_RESULTS)/6_final.v $(METAL_SYNTH) $(FLOW_SLOW_LIB) $@.tmp \
	  | tee $(METAL_BUILD)/metal_map.log
	mv $@.tmp $@

# A change that no tie or spare gate of the register's own cone can give
# must stop the mapping
.PHONY: metal_map_bad

metal_map_bad: $(ECO_RESULTS)/6_final.gds $(METAL_SYNTH)
	mkdir -p $(METAL_BUILD)/check
	sed -f tests/cases/unmappable_change.sed $(METAL_SYNTH) > $(METAL_BUILD)/check/unmappable.v
	! cmp -s $(METAL_SYNTH) $(METAL_BUILD)/check/unmappable.v
	! python3 eco/metal_map.py $(ECO_RESULTS)/6_final.v $(METAL_BUILD)/check/unmappable.v $(FLOW_SLOW_LIB) \
	  $(METAL_BUILD)/check/unmappable.txt > $(METAL_BUILD)/check/unmappable.log 2>&1
	grep -q '^METAL MAP FAIL: no tie or spare gate .* gives u_reg_file.gen_counter\[2\].gen_register.value\[7\]' \
	  $(METAL_BUILD)/check/unmappable.log
	@echo "metal_map.py fails on a change that no spare gate of the cone gives, as it must"

# -----------------------------------------------------------------------------
# Reconnection and routing
# -----------------------------------------------------------------------------

METAL_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/stubcomp/metal
METAL_FLOW = $(STOCK_FLOW) FLOW_VARIANT=metal \
  LAYER_PARASITICS_FILE=$(abspath $(ECO_KIT_DIR)/setRC.tcl) \
  RCX_RULES=$(abspath $(ECO_KIT_DIR)/IHP_rcx_patterns.rules) \
  FILL_CONFIG=$(abspath $(FLOW_BUILD)/fill.json)

.PHONY: metal metal_route metal_gds

metal: metal_gds

# The kit-update ECO's final database and constraints, as the stock flow's
# stages of the variant expect them
$(METAL_RESULTS)/6_0_start.odb: $(ECO_RESULTS)/6_final.gds
	rm -rf $(METAL_RESULTS)
	mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.odb $@

metal_route: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6_0_start.odb $(METAL_EDITS) eco/metal.tcl $(ECO_KIT_FILES)
	rm -f $@ $(METAL_RESULTS)/6_final.*
	mkdir -p $(METAL_BUILD)
	$(METAL_FLOW) METAL_EDITS=$(abspath $(METAL_EDITS)) \
	  RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=6_0_metal run > $(METAL_BUILD)/metal_route.log 2>&1
	test -f $@ || { tail -30 $(METAL_BUILD)/metal_route.log; echo "metal: the stage wrote no database"; exit 1; }

metal_gds: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.def &: $(METAL_RESULTS)/6_1_fill.odb
	rm -f $(METAL_RESULTS)/6_final.*
	$(METAL_FLOW) do-6_final.sdc do-6_report do-gds
	for stage in 6_0_start 6_final; do \
	  test -f $(METAL_RESULTS)/$$stage.def || \
	  ODB_FILE=$(METAL_RESULTS)/$$stage.odb DEF_FILE=$(METAL_RESULTS)/$$stage.def \
	    $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(METAL_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done

# -----------------------------------------------------------------------------
# Own checks and views of revision B
# -----------------------------------------------------------------------------

METAL_CONFIG        = signoff/stubcomp_metal.toml
METAL_FINAL_DEF     = $(METAL_RESULTS)/6_final.def
METAL_FINAL_NETLIST = $(METAL_RESULTS)/6_final.v
HANDOFF_METAL       = $(BUILD)/handoff_metal

.PHONY: clock_report_metal handoff_metal mask_diff

clock_report_metal: $(FLOW_REPORTS)/clock_tree_metal.rpt

$(FLOW_REPORTS)/clock_tree_metal.rpt: $(METAL_RESULTS)/6_final.gds scripts/clock_tree.tcl
	mkdir -p $(FLOW_REPORTS)
	$(TIMING_ENV) ODB_FILE=$(METAL_RESULTS)/6_final.odb SDC_FILE=$(METAL_RESULTS)/6_final.sdc \
	  SPEF_FILE=$(METAL_RESULTS)/6_final.spef REPORT_FILE=$@ \
	  $(PNR_CMD) scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	cat $@

# Layers whose wires, vias or fill differ from the kit-update ECO's layout
mask_diff: $(METAL_RESULTS)/6_final.def
	python3 eco/mask_diff.py $(METAL_RESULTS)/6_0_start.def $(METAL_FINAL_DEF) | tee $(METAL_BUILD)/mask_diff.txt

# Views of revision B with its own parasitics, held to the base's abstract
handoff_metal: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_METAL) HANDOFF_ODB=$(METAL_RESULTS)/6_final.odb \
	  HANDOFF_GDS=$(METAL_RESULTS)/6_final.gds HANDOFF_CONFIG=$(METAL_CONFIG)
	$(MAKE) --no-print-directory handoff
	python3 scripts/check_views.py $(HANDOFF_METAL) --die $(wordlist 3,4,$(call outline_field,DIE_AREA)) \
	  --reference $(HANDOFF)/stubcomp.lef

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# CI has no routed layout to change, so revision B's early sign-off reads the
# patched RTL's synthesis, and its benches run on the patched copies
.PHONY: ci-metal early_metal

early_metal: $(METAL_SYNTH) $(ECO_KIT_FILES)
	signoff run $(METAL_CONFIG) --early $(METAL_SYNTH) --out $(BUILD)/signoff_metal_early

ci-metal: eco_kit early_metal
	signoff run $(METAL_CONFIG) --only design,bench --out $(BUILD)/signoff_metal_bench

# Worst setup and hold paths through the spare gates that revision B uses,
# with the sign-off run's own parasitics
METAL_WORST_RUN ?= $(BUILD)/signoff/stubcomp_metal
METAL_WORST_OUT ?= $(BUILD)/worst_paths_metal

.PHONY: worst_paths_metal

worst_paths_metal: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(METAL_WORST_OUT)
	slow=$$(ls $(METAL_WORST_RUN)/parasitics/slow_*.spef) && fast=$$(ls $(METAL_WORST_RUN)/parasitics/fast_*.spef) && \
	for job in "slow max $$slow setup_spares" "fast min $$fast hold_spares"; do \
	  set -- $$job; \
	  $(TIMING_ENV) ODB_FILE=$(METAL_RESULTS)/6_final.odb MODE=func CORNER=$$1 DELAY=$$2 COUNT=5 SPEF_FILE=$$3 \
	    JSON_FILE=$(METAL_WORST_OUT)/$$4.json THROUGH_CELLS="spare_*" \
	    $(PNR_CMD) scripts/worst_paths.tcl > $(METAL_WORST_OUT)/$$4.log 2>&1 || { tail -20 $(METAL_WORST_OUT)/$$4.log; exit 1; }; \
	done
	{ python3 scripts/worst_paths.py $(METAL_WORST_OUT)/setup_spares.json --count 5 \
	    --title "Setup through spare gates, func, slow corner" && echo && \
	  python3 scripts/worst_paths.py $(METAL_WORST_OUT)/hold_spares.json --count 5 \
	    --title "Hold through spare gates, func, fast corner"; } > $(METAL_WORST_OUT)/worst_paths.rst
	cat $(METAL_WORST_OUT)/worst_paths.rst
