# ------------------------------------------------------------------------------
# Makefile
# Build, verification and sign-off targets
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
CONFIG     := signoff/stubcomp.toml
THREADS    ?= 4

.PHONY: all bench ci ci-signoff ci-own feeds signoff clean

all: place

-include flow/flow.mk
-include eco/kit.mk
-include eco/eco.mk
-include eco/sources.mk
-include flow/revision.mk
-include flow/compact.mk
-include flow/fine.mk
-include tools/sim.mk

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only design,bench

# ------------------------------------------------------------------------------
# Hold buffer share
# ------------------------------------------------------------------------------

# Read from a DEF or netlist after hold repair, the routed one at sign-off
HOLD_DESIGN ?= $(FLOW_RESULTS)/3_place.def
HOLD_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
CHECK_BUILD ?= $(BUILD)/checks

.PHONY: hold_share hold_share_bad

hold_share:
	python3 scripts/hold_share.py $(HOLD_DESIGN) $(addprefix --lef ,$(HOLD_LEFS))

# A small design with an eighth of its area in hold buffers must fail
hold_share_bad:
	mkdir -p $(CHECK_BUILD)
	! python3 scripts/hold_share.py tests/cases/hold_heavy.def $(addprefix --lef ,$(HOLD_LEFS)) \
	  > $(CHECK_BUILD)/hold_heavy.log 2>&1
	$(call EXPECT_FAILURE,tests/cases/hold_heavy.def,$(CHECK_BUILD)/hold_heavy.log)

# ------------------------------------------------------------------------------
# Spare flops in the scan trace
# ------------------------------------------------------------------------------

# An unused spare flop is left out of the trace only while its clock is tied,
# so one whose tie cell has become a buffer must fail the trace
.PHONY: scan_trace_spare_bad

scan_trace_spare_bad: $(SCAN_NETLIST)
	mkdir -p $(CHECK_BUILD)
	sed -f tests/cases/clocked_spare.sed $< > $(CHECK_BUILD)/clocked_spare.v
	! cmp -s $< $(CHECK_BUILD)/clocked_spare.v
	! python3 scripts/scan_chains.py $(CHECK_BUILD)/clocked_spare.v > $(CHECK_BUILD)/clocked_spare.log 2>&1
	grep -q '^FAIL 1 flops on no chain, such as spare_00_flop' $(CHECK_BUILD)/clocked_spare.log
	@echo "scan_chains.py fails on a spare flop whose clock is no longer tied, as it must"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command: the bench with coverage and mutants, then the flow through
# placement with its checks, equivalence and early sign-off, then the own
# simulations and the hold share on the placed design, each with its bad case
ci: check_commands
	$(MAKE) --no-print-directory ci-signoff ci-flow ci-own ci-eco ci-revision ci-compact ci-fine

# The open tools, the kit and the flow that the targets call; the tools
# layer checks its own commands (check_tools)
.PHONY: check_commands
check_commands: check_tools
	@for command in signoff openroad python3; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@test -n "$$PDK_ROOT" || { echo "PDK_ROOT is not set" >&2; exit 1; }
	@test -n "$$FLOW_HOME" || { echo "FLOW_HOME is not set" >&2; exit 1; }
	@echo "commands, kit and flow found"

ci-own: ci-flow
	$(MAKE) --no-print-directory scan_sim scan_sim_bad xsim xsim_bad xsim_netlist gate_sim gate_sim_bad \
	  hold_share hold_share_bad scan_trace_spare_bad

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

FINAL_DEF     = $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SIGNOFF_LOG   = $(BUILD)/signoff.log
# Extra options of the sign-off command, e.g. --record to write runs/signoff.csv
SIGNOFF_ARGS  =

# Feed points where the chip's TopMetal2 is assumed to cross the block's
# TopMetal1 straps; committed, and renewed here from the final layout
feeds: $(FINAL_DEF)
	python3 scripts/feed_points.py $(FINAL_DEF) signoff/stubcomp.feeds.toml
	git diff --quiet -- signoff/stubcomp.feeds.toml || \
	  { echo "signoff/stubcomp.feeds.toml differs from the final layout's: commit it"; exit 1; }

# Rebuilds the block, its kit-update ECO, revision B and the compact and
# fine-zone derivatives to GDS, runs the whole sign-off of the five levels side
# by side, then the own checks on each final layout, writes the integration
# views, and prints each verdict.
# Every check runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS goes to every run, so give each two threads (-j 2): five runs
# at three threads each ran out of 47 GB of memory. Runs with --record each rewrite runs/signoff.csv at
# their ends, so the file is compared with every level's report afterwards,
# and a level whose rows another run overwrote records its figures again,
# one level at a time.
ECO_CONFIG        = signoff/stubcomp_eco.toml
ECO_SIGNOFF_LOG   = $(BUILD)/signoff_eco.log
ECO_FINAL_DEF     = $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
METAL_SIGNOFF_LOG = $(BUILD)/signoff_metal.log
COMPACT_SIGNOFF_LOG = $(BUILD)/signoff_compact.log
FINE_SIGNOFF_LOG  = $(BUILD)/signoff_fine.log
LEVELS            = stubcomp stubcomp_eco stubcomp_metal stubcomp_compact stubcomp_fine
LEVEL_REPORTS     = $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level)/report.json)
RECORD_RERUN      = $(BUILD)/record_rerun.txt

signoff: gds feeds eco_kit eco_gds metal_sources revision_gds compact_gds compact_feeds fine_sources fine_gds fine_feeds
	set -o pipefail; status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & frozen=$$!; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) > $(ECO_SIGNOFF_LOG) 2>&1 & eco=$$!; \
	signoff run $(METAL_CONFIG) $(SIGNOFF_ARGS) > $(METAL_SIGNOFF_LOG) 2>&1 & metal=$$!; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) > $(COMPACT_SIGNOFF_LOG) 2>&1 & compact=$$!; \
	signoff run $(FINE_CONFIG) $(SIGNOFF_ARGS) > $(FINE_SIGNOFF_LOG) 2>&1 & fine=$$!; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	wait $$metal || status=1; \
	wait $$compact || status=1; \
	wait $$fine || status=1; \
	cat $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(METAL_SIGNOFF_LOG) $(COMPACT_SIGNOFF_LOG) $(FINE_SIGNOFF_LOG); \
	if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then \
	  echo "record of the five levels"; \
	  if ! python3 scripts/record_check.py runs/signoff.csv $(LEVEL_REPORTS) --rerun $(RECORD_RERUN); then \
	    while read -r level checks; do \
	      signoff run signoff/$$level.toml --record --only $$checks --out $(BUILD)/signoff_record/$$level || status=1; \
	    done < $(RECORD_RERUN); \
	    python3 scripts/record_check.py runs/signoff.csv $(LEVEL_REPORTS) || status=1; \
	  fi; \
	fi; \
	echo "own checks of stubcomp"; \
	python3 scripts/check_floorplan.py $(FINAL_DEF) flow/config.mk || status=1; \
	$(MAKE) --no-print-directory check_grid || status=1; \
	$(MAKE) --no-print-directory hold_share HOLD_DESIGN=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory scan_sim SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan_trace_spare_bad SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xsim xsim_netlist RESET_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory gate_sim gate_sim_bad || status=1; \
	$(MAKE) --no-print-directory banned_cells_bad || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check_release check_release_bad || status=1; \
	echo "own checks of stubcomp_eco"; \
	python3 scripts/check_floorplan.py $(ECO_FINAL_DEF) flow/config.mk || status=1; \
	$(MAKE) --no-print-directory hold_share HOLD_DESIGN=$(ECO_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory clock_report_eco || status=1; \
	$(MAKE) --no-print-directory scan_sim SCAN_NETLIST=$(ECO_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xsim_netlist RESET_NETLIST=$(ECO_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory banned_cells || status=1; \
	$(MAKE) --no-print-directory handoff_eco || status=1; \
	$(MAKE) --no-print-directory check_release ABSTRACT_LEF=$(HANDOFF_ECO)/stubcomp.lef \
	  ABSTRACT_DEF=$(ECO_FINAL_DEF) || status=1; \
	echo "own checks of stubcomp_metal"; \
	$(MAKE) --no-print-directory revision_check_grid || status=1; \
	$(MAKE) --no-print-directory revision_check_floorplan REVISION_DEF=$(REVISION_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory revision_feeds || status=1; \
	$(MAKE) --no-print-directory revision_hold_share || status=1; \
	$(MAKE) --no-print-directory revision_clock_report || status=1; \
	$(MAKE) --no-print-directory revision_scan_sim SCAN_NETLIST=$(REVISION_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory revision_xsim_netlist RESET_NETLIST=$(REVISION_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory revision_banned_cells || status=1; \
	$(MAKE) --no-print-directory revision_check_release || status=1; \
	echo "own checks of stubcomp_compact"; \
	$(MAKE) --no-print-directory compact_check_grid compact_check_grid_bad || status=1; \
	$(MAKE) --no-print-directory compact_check_floorplan COMPACT_DEF=$(COMPACT_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory compact_pin_order COMPACT_DEF=$(COMPACT_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory compact_hold_share || status=1; \
	$(MAKE) --no-print-directory compact_clock_report || status=1; \
	$(MAKE) --no-print-directory compact_scan_sim SCAN_NETLIST=$(COMPACT_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory compact_xsim_netlist RESET_NETLIST=$(COMPACT_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory compact_banned_cells || status=1; \
	$(MAKE) --no-print-directory compact_handoff || status=1; \
	echo "own checks of stubcomp_fine"; \
	$(MAKE) --no-print-directory fine_check_grid fine_check_grid_bad || status=1; \
	$(MAKE) --no-print-directory fine_check_floorplan FINE_DEF=$(FINE_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory fine_pin_order FINE_DEF=$(FINE_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory fine_hold_share || status=1; \
	$(MAKE) --no-print-directory fine_clock_report || status=1; \
	$(MAKE) --no-print-directory fine_scan_sim SCAN_NETLIST=$(FINE_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory fine_xsim_netlist RESET_NETLIST=$(FINE_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory fine_banned_cells || status=1; \
	$(MAKE) --no-print-directory fine_zone_bad || status=1; \
	$(MAKE) --no-print-directory fine_handoff || status=1; \
	$(MAKE) --no-print-directory fine_check_release fine_check_release_bad || status=1; \
	grep -h -E '^SIGNOFF ' $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(METAL_SIGNOFF_LOG) $(COMPACT_SIGNOFF_LOG) $(FINE_SIGNOFF_LOG); \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.0 interface
# ------------------------------------------------------------------------------

# The outline, the pins and the SRAM placement stay those of release 1.0
# (commit 6d4d5c7), whose abstract and final DEF gave the committed reference;
# the pin table stays doc/pin_order.rst.
RELEASE_ABSTRACT = tests/reference/release_1.0_abstract.txt
ABSTRACT_LEF    ?= $(BUILD)/handoff/stubcomp.lef
ABSTRACT_DEF    ?= $(FINAL_DEF)
PIN_TABLE        = $(BUILD)/checks/pin_order.rst

.PHONY: check_release check_release_bad

check_release:
	python3 scripts/abstract_match.py check $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(SRAM) $(RELEASE_ABSTRACT)
	mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py $(ABSTRACT_DEF) $(PIN_TABLE)
	diff doc/pin_order.rst $(PIN_TABLE) && echo "pin table equals doc/pin_order.rst"

# A pin moved by one track in the abstract must fail the comparison
check_release_bad: $(ABSTRACT_LEF)
	mkdir -p $(BUILD)/checks
	awk '/^ *PIN stub_strobe$$/ {pin = 1} pin && $$1 == "RECT" && !moved {$$2 += 0.48; $$4 += 0.48; moved = 1} \
	  /^ *END stub_strobe$$/ {pin = 0} {print}' $< > $(BUILD)/checks/moved_pin.lef
	! python3 scripts/abstract_match.py check $(BUILD)/checks/moved_pin.lef $(ABSTRACT_DEF) $(SRAM) \
	  $(RELEASE_ABSTRACT) > $(BUILD)/checks/moved_pin.log
	grep -q '^ABSTRACT MISMATCH: 1 missing, 1 new' $(BUILD)/checks/moved_pin.log
	@echo "abstract_match.py fails on a pin moved from release 1.0's place, as it must"

clean:
	rm -rf $(BUILD)/*
