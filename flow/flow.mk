# -----------------------------------------------------------------------------
# flow.mk
# Make targets of the layout flow
# -----------------------------------------------------------------------------

include tools/tools.mk

FLOW_BUILD         ?= build/flow
FLOW_VARIANT       ?= base
FLOW_CONFIG        ?= flow/config.mk
DESIGN_JSON        ?= design.json
NUM_TABLES         ?=
NUM_CORES          ?= 4
PLATFORM_DIR       =  $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM               =  RM_IHPSG13_1P_512x16_c2_bm_bist
SRAM_DIR           =  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SLOW_LIB      =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SYNTH_DIR          =  $(FLOW_BUILD)/synth
FLOW_OUTLINE       ?= flow/outline.mk
FLOW_RESULTS       =  $(abspath $(FLOW_BUILD))/results/ihp-sg13g2/stubcomp/$(FLOW_VARIANT)
FLOW_REPORTS       =  $(FLOW_BUILD)/reports
FLOW_DESIGN_FILES  =  $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"]))' 2>/dev/null)
FLOW_CONSTRAINTS   =  $(wildcard constraints/*.sdc)
FLOW_READERS       =  flow/check_constraints.tcl flow/check_placed.tcl flow/report_timing.tcl flow/picture.tcl flow/picture_spares.tcl \
                      flow/picture_congestion.tcl flow/pdn_ir.tcl
FLOW_SCRIPTS       =  $(sort flow/config.mk $(FLOW_CONFIG)) $(filter-out $(FLOW_READERS),$(wildcard flow/*.tcl))

# Synthesis bars the cells that the platform bars, less the instantiated clock
# gate, and the scan flops, which come in by the swap after the floorplan. A
# variant can bar more (SYNTH_BANNED).
SYNTH_BANNED   ?=
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*$(if $(SYNTH_BANNED), $(SYNTH_BANNED))

# The stock flow, given the netlist and constraints as its synthesis results
# and told by -o not to make them again.
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(abspath $(FLOW_BUILD)) \
  FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_floorplan
PLACE_STAGES     = 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place

.PHONY: synth outline_estimate floorplan place timing picture pin_table check_floorplan check_floorplan_bad \
  check_placed check_placed_bad early ci-flow FORCE

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never for their
# dates alone, since a checkout dates every file anew. Its stamp holds a checksum
# of the input files and of the settings in $(1), and is rewritten only when that
# changes. An unchanged stamp is dated back to 1970, so that it is never newer
# than the stage's results, whatever dates these were given. A stage removes its
# results before it starts, so that a failed run is never taken as done.
STAMPS = $(FLOW_BUILD)/stamps

define STAMP
	@mkdir -p $(STAMPS)
	@{ echo '$(1)'; cat $(filter-out FORCE,$^); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch -d @0 $@; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/stubcomp.v

$(STAMPS)/synth.sum: $(DESIGN_JSON) $(FLOW_DESIGN_FILES) tools/synth.tcl $(FLOW_CONSTRAINTS) FORCE
	$(call STAMP,$(NUM_TABLES) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/stubcomp.v $(SYNTH_DIR)/units.rpt &: $(STAMPS)/synth.sum
	rm -f $(SYNTH_DIR)/stubcomp.v $(SYNTH_DIR)/units.rpt
	mkdir -p $(SYNTH_DIR)
	env DESIGN_JSON=$(DESIGN_JSON) SYNTH_DIR=$(SYNTH_DIR) NUM_TABLES=$(NUM_TABLES) \
	  NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) \
	  SYNTH_SDC=constraints/stubcomp_func.sdc SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units.rpt

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is release 1.0's (flow/outline.mk); the estimate is what the
# current RTL alone would be given
outline_estimate: $(SYNTH_DIR)/units.rpt scripts/outline.py
	python3 scripts/outline.py $(SYNTH_DIR)/units.rpt $(FLOW_SLOW_LIB) $(FLOW_BUILD)/outline_estimate.mk
	cat $(FLOW_BUILD)/outline_estimate.mk

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/stubcomp.v
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_CONSTRAINTS)
	mkdir -p $(FLOW_RESULTS)
	cp constraints/stubcomp_func.sdc $@

# The layout tool's database is its own, so every stage is kept as DEF too
WRITE_DEFS = for stage in $(1); do \
    ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def \
      $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
  done

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_CONSTRAINTS) $(FLOW_OUTLINE) $(FLOW_SCRIPTS) FORCE
	$(call STAMP)

$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc &: $(STAMPS)/floorplan.sum
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	$(STOCK_FLOW) clean_floorplan
	$(STOCK_FLOW) floorplan
	$(call WRITE_DEFS,$(FLOORPLAN_STAGES))

place: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/timing_place.rpt

$(STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS) FORCE
	$(call STAMP)

# The stock flow's do- targets run every step without comparing dates, so that
# the floorplan is never redone from here. The netlist is written from the
# placed database for the equivalence check.
$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.v &: $(STAMPS)/place.sum
	$(STOCK_FLOW) clean_place
	$(STOCK_FLOW) do-place
	$(call WRITE_DEFS,$(PLACE_STAGES))
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb VERILOG_FILE=$(FLOW_RESULTS)/3_place.v \
	  $(PNR_CMD) $(FLOW_HOME)/scripts/write_verilog.tcl > $(FLOW_RESULTS)/3_place.v.log 2>&1

# -----------------------------------------------------------------------------
# Timing, picture and floorplan check
# -----------------------------------------------------------------------------

timing: $(FLOW_REPORTS)/timing_place.rpt

$(FLOW_REPORTS)/timing_place.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_timing.tcl $(FLOW_CONSTRAINTS)
	mkdir -p $(FLOW_REPORTS)
	env ODB_FILE=$< REPORT_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) \
	  $(PNR_CMD) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

picture: $(FLOW_REPORTS)/stubcomp_place.png

$(FLOW_REPORTS)/stubcomp_place.png: $(FLOW_RESULTS)/3_place.odb flow/picture.tcl
	mkdir -p $(FLOW_REPORTS)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR) openroad -no_splash -exit flow/picture.tcl > $@.log 2>&1

# Pin order for the serializer owner
pin_table: $(FLOW_REPORTS)/pin_order.rst

$(FLOW_REPORTS)/pin_order.rst: $(FLOW_RESULTS)/3_place.odb scripts/pin_table.py
	mkdir -p $(FLOW_REPORTS)
	python3 scripts/pin_table.py $(FLOW_RESULTS)/3_place.def $@

check_floorplan: $(FLOW_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.def flow/config.mk

# A pin moved off its edge must fail the check
check_floorplan_bad: $(FLOW_RESULTS)/3_place.odb
	sed -f tests/cases/moved_pin.sed $(FLOW_RESULTS)/3_place.def > $(FLOW_BUILD)/moved_pin.def
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/moved_pin.def flow/config.mk > $(FLOW_BUILD)/moved_pin.log 2>&1
	grep -q 'FAIL pin side' $(FLOW_BUILD)/moved_pin.log
	@echo "check_floorplan fails on a moved pin, as it must"
	sed -f tests/cases/clocked_spare.sed $(FLOW_RESULTS)/3_place.def > $(FLOW_BUILD)/clocked_spare.def
	! cmp -s $(FLOW_RESULTS)/3_place.def $(FLOW_BUILD)/clocked_spare.def
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/clocked_spare.def flow/config.mk > $(FLOW_BUILD)/clocked_spare.log 2>&1
	grep -q 'FAIL chains: 1 scan flops on no chain' $(FLOW_BUILD)/clocked_spare.log
	@echo "check_floorplan fails on a spare flop whose clock is no longer tied, as it must"

# -----------------------------------------------------------------------------
# Power grid check
# -----------------------------------------------------------------------------

# Every piece of the VDD and VSS special wiring joined to its net's main
# piece, on the DEF after the grid stage
GRID_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
GRID_CHECK = python3 scripts/check_grid.py --lef $(GRID_LEF) --nets VDD VSS --

.PHONY: check_grid check_grid_bad

check_grid: $(FLOW_RESULTS)/2_floorplan.odb
	$(GRID_CHECK) $(FLOW_RESULTS)/2_floorplan.def

# A TopMetal1 strap whose vias are taken away must fail
check_grid_bad: $(FLOW_RESULTS)/2_floorplan.odb
	mkdir -p $(CASES)
	ODB_FILE=$< CASE_DEF=$(abspath $(CASES))/cut_strap.def $(PNR_CMD) tests/cases/cut_strap.tcl \
	  > $(CASES)/cut_strap.edit.log 2>&1 || { tail -5 $(CASES)/cut_strap.edit.log; exit 1; }
	! $(GRID_CHECK) $(CASES)/cut_strap.def > $(CASES)/cut_strap.log 2>&1
	$(call EXPECT_FAILURE,tests/cases/cut_strap.tcl,$(CASES)/cut_strap.log)

# -----------------------------------------------------------------------------
# Placed-design check
# -----------------------------------------------------------------------------

CHECK_MODES = func shift
CHECK_ENV   = env PLATFORM_DIR=$(PLATFORM_DIR) SRAM=$(SRAM) SRAM_DIR=$(SRAM_DIR)
CASES       = $(FLOW_BUILD)/cases

# Layout on the placed database, then each mode's constraints
check_placed: $(FLOW_RESULTS)/3_place.odb
	status=0; \
	$(CHECK_ENV) ODB_FILE=$< $(PNR_CMD) flow/check_placed.tcl || status=1; \
	for mode in $(CHECK_MODES); do \
	  $(CHECK_ENV) ODB_FILE=$< SDC_FILE=constraints/stubcomp_$$mode.sdc $(PNR_CMD) flow/check_constraints.tcl || status=1; \
	done; \
	exit $$status

# Each bad case must fail the check, with every text that its file lists after
# "Fails with:". A constraint case is a sed script applied to a copy of all SDC
# files, a layout case an edit of the placed database.
SDC_CASES    = unbounded_reset missing_port empty_exception
LAYOUT_CASES = macro_overlap macro_unlocked cell_overlap floating_supply

define EXPECT_FAILURE
	grep -q '^# Fails with: ' $(1)
	sed -n 's/^# Fails with: //p' $(1) | while read -r text; do \
	  grep -qF -- "$$text" $(2) || { echo "$(notdir $(1)) did not fail with: $$text"; exit 1; }; \
	done
	@echo "$(notdir $(1)) fails the check, as it must"
endef

check_placed_bad: $(SDC_CASES:%=sdc_case_%) $(LAYOUT_CASES:%=layout_case_%)

sdc_case_%: $(FLOW_RESULTS)/3_place.odb
	rm -rf $(CASES)/$*
	mkdir -p $(CASES)/$*/constraints
	for file in $(FLOW_CONSTRAINTS); do sed -f tests/cases/$*.sed $$file > $(CASES)/$*/$$file; done
	cd $(CASES)/$* && ! $(CHECK_ENV) ODB_FILE=$< SDC_FILE=constraints/stubcomp_func.sdc \
	  $(PNR_CMD) $(abspath flow/check_constraints.tcl) > check.log 2>&1
	$(call EXPECT_FAILURE,tests/cases/$*.sed,$(CASES)/$*/check.log)

layout_case_%: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(CASES)
	ODB_FILE=$< CASE_ODB=$(abspath $(CASES))/$*.odb $(PNR_CMD) tests/cases/$*.tcl > $(CASES)/$*.edit.log 2>&1 \
	  || { tail -5 $(CASES)/$*.edit.log; exit 1; }
	! ODB_FILE=$(abspath $(CASES))/$*.odb $(PNR_CMD) flow/check_placed.tcl > $(CASES)/$*.log 2>&1
	$(call EXPECT_FAILURE,tests/cases/$*.tcl,$(CASES)/$*.log)

# -----------------------------------------------------------------------------
# Equivalence and early sign-off
# -----------------------------------------------------------------------------

include tools/equiv.mk

SIGNOFF_CONFIG ?= signoff/stubcomp.toml

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci-flow: synth floorplan check_grid check_grid_bad place check_placed check_placed_bad check_floorplan check_floorplan_bad equiv early

include flow/route.mk
include flow/handoff.mk
