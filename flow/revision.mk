# -----------------------------------------------------------------------------
# revision.mk
# Revision B laid out in the block's floorplan
# -----------------------------------------------------------------------------

# Revision B runs the block's flow targets in a build folder of its own, on
# the patched sources of revision B, with the kit update's banned cells barred
# from synthesis on
REVISION_BUILD   = $(BUILD)/revision
REVISION_RESULTS = $(abspath $(REVISION_BUILD))/results/ihp-sg13g2/stubcomp/revision
REVISION_FLOW    = flow/revision_config.mk
REVISION_CHECKS  = $(REVISION_BUILD)/checks
REVISION_BANNED  = $$(grep -hv '^\#' $(ECO_BANNED) | tr '\n' ' ')
METAL_CONFIG     = signoff/stubcomp_metal.toml
HANDOFF_METAL    = $(BUILD)/handoff_metal

REVISION_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(REVISION_BUILD) FLOW_VARIANT=revision \
  FLOW_CONFIG=$(REVISION_FLOW) FLOW_OUTLINE=flow/outline.mk DESIGN_JSON=$(METAL_DESIGN) \
  SIGNOFF_CONFIG=$(METAL_CONFIG) SIM_BUILD=$(REVISION_BUILD)/sim CHECK_BUILD=$(REVISION_CHECKS) \
  SLACK_OUT=$(BUILD)/signoff_metal_slack HANDOFF=$(HANDOFF_METAL) HANDOFF_CONFIG=$(METAL_CONFIG) \
  WORST_RUN=$(BUILD)/signoff/stubcomp_metal WORST_OUT=$(BUILD)/worst_paths_metal \
  SYNTH_BANNED="$(REVISION_BANNED)" KIT_BANNED="$(REVISION_BANNED)"

# Flow targets of revision B: make revision_place, revision_gds and so on
REVISION_TARGETS = synth floorplan place cts global_route route gds picture picture_route picture_spares \
  picture_congestion timing check_placed clock_report slack equiv handoff worst_paths path_stages scan_sim \
  xsim_netlist check_grid

.PHONY: $(REVISION_TARGETS:%=revision_%)

$(REVISION_TARGETS:%=revision_%): revision_%: $(METAL_DESIGN) $(ECO_KIT_FILES)
	$(REVISION_MAKE) $*

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

REVISION_FINAL_DEF     = $(REVISION_RESULTS)/6_final.def
REVISION_FINAL_NETLIST = $(REVISION_RESULTS)/6_final.v

.PHONY: revision_check_floorplan revision_feeds revision_banned_cells revision_hold_share revision_check_release \
  revision_early ci-revision

# Outline, utilization, pins by edge, SRAM rows, layers and chains, on the
# placed design and (REVISION_DEF) the final one
REVISION_DEF ?= $(REVISION_RESULTS)/3_place.def

revision_check_floorplan: revision_place
	python3 scripts/check_floorplan.py $(REVISION_DEF) flow/config.mk

# The grid is the block's, so its feed points must be the block's committed
# ones
revision_feeds: revision_gds
	mkdir -p $(REVISION_CHECKS)
	python3 scripts/feed_points.py $(REVISION_FINAL_DEF) $(REVISION_CHECKS)/feeds.toml
	diff -I "^#" signoff/stubcomp.feeds.toml $(REVISION_CHECKS)/feeds.toml \
	  && echo "feed points equal signoff/stubcomp.feeds.toml"

revision_banned_cells: revision_gds
	$(MAKE) --no-print-directory banned_cells ECO_NETLIST=$(REVISION_FINAL_NETLIST) ECO_DEF=$(REVISION_FINAL_DEF)

revision_hold_share: revision_gds
	$(MAKE) --no-print-directory hold_share HOLD_DESIGN=$(REVISION_FINAL_DEF)

# The abstract's outline, pins and SRAM placement equal release 1.0's, and
# the pin table equals doc/pin_order.rst
revision_check_release: revision_handoff
	$(MAKE) --no-print-directory check_release ABSTRACT_LEF=$(HANDOFF_METAL)/stubcomp.lef \
	  ABSTRACT_DEF=$(REVISION_FINAL_DEF) PIN_TABLE=$(REVISION_CHECKS)/pin_order.rst

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Revision B through placement, its floorplan and banned-cell checks,
# equivalence of the placed netlist with its RTL, its early sign-off on the
# placed design, and its benches on the patched copies
revision_early: revision_place
	signoff run $(METAL_CONFIG) --early $(REVISION_RESULTS)/3_place.def --out $(BUILD)/signoff_metal_early

ci-revision: eco_kit revision_place revision_check_floorplan revision_equiv revision_early
	$(MAKE) --no-print-directory banned_cells ECO_NETLIST=$(REVISION_RESULTS)/3_place.v \
	  ECO_DEF=$(REVISION_RESULTS)/3_place.def
	signoff run $(METAL_CONFIG) --only design,bench --out $(BUILD)/signoff_metal_bench
