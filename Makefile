# ------------------------------------------------------------------------------
# Makefile
# Build, verification and sign-off targets
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
CONFIG     := signoff/stubcomp.toml
THREADS    ?= 4

.PHONY: all bench ci ci-signoff ci-own clean

all: place

-include tools/tools.mk
-include flow/flow.mk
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
# Continuous integration
# ------------------------------------------------------------------------------

# The test command: the bench with coverage and mutants, then the flow through
# placement with its checks, equivalence and early sign-off, then the own
# simulations and the hold share on the placed design, each with its bad case
ci: ci-signoff ci-flow ci-own

ci-own: ci-flow
	$(MAKE) --no-print-directory scan_sim scan_sim_bad xsim xsim_bad xsim_netlist hold_share hold_share_bad

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

clean:
	rm -rf $(BUILD)/*
