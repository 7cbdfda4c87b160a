# ------------------------------------------------------------------------------
# Makefile
# Build, verification and sign-off targets
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
CONFIG     := signoff/stubcomp.toml
THREADS    ?= 4

.PHONY: all bench ci ci-signoff clean

all: place

-include tools/tools.mk
-include flow/flow.mk

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only design,bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command: the bench with coverage and mutants, then the flow through
# placement with its checks, equivalence and early sign-off
ci: ci-signoff ci-flow

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

clean:
	rm -rf $(BUILD)/*
