# ------------------------------------------------------------------------------
# Makefile
# Build, verification and sign-off targets
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
CONFIG     := signoff/stubcomp.toml
THREADS    ?= 4

.PHONY: all bench ci early check-floorplan signoff clean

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

ci:
	signoff run $(CONFIG) --only lock,design,bench

clean:
	rm -rf $(BUILD)/*
