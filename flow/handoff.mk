# -----------------------------------------------------------------------------
# handoff.mk
# Integration views of the final layout
# -----------------------------------------------------------------------------

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_ODB    ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS    ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_ENV     = $(TIMING_ENV) ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

# Capacitance of each corner against the kit's nominal extraction rules
CAP_SCALE_slow  = 1.12
CAP_SCALE_typ   = 1.00
CAP_SCALE_fast  = 0.88

outline_field = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_OUTLINE))

HANDOFF_VIEWS = $(HANDOFF)/stubcomp.gds $(HANDOFF)/stubcomp.lef \
                $(HANDOFF)/stubcomp.v $(HANDOFF)/stubcomp.pg.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stubcomp_$(corner).lib $(HANDOFF)/stubcomp_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/stubcomp_$(mode).sdc)

.PHONY: handoff handoff_bad
.SECONDARY: $(HANDOFF)/stubcomp_nominal.spef

handoff: $(HANDOFF_VIEWS)
	python3 scripts/check_views.py $(HANDOFF) --die $(wordlist 3,4,$(call outline_field,DIE_AREA))

# -----------------------------------------------------------------------------
# Layout, abstract and netlists
# -----------------------------------------------------------------------------

$(HANDOFF)/stubcomp.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/stubcomp.lef $(HANDOFF)/stubcomp.v $(HANDOFF)/stubcomp.pg.v &: $(HANDOFF_GDS) scripts/handoff.tcl scripts/lef_outline.py
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) VIEW=abstract $(PNR_CMD) scripts/handoff.tcl > $(HANDOFF)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/abstract.log; exit 1; }
	mv $(HANDOFF)/stubcomp.lef $(HANDOFF)/stubcomp.die.lef
	python3 scripts/lef_outline.py $(HANDOFF)/stubcomp.die.lef $(HANDOFF)/stubcomp.lef \
	  --notch $(call outline_field,NOTCH_AREA)

# -----------------------------------------------------------------------------
# Parasitics and timing models, one session for each corner
# -----------------------------------------------------------------------------

$(HANDOFF)/stubcomp_nominal.spef: $(HANDOFF_GDS) scripts/handoff.tcl
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) VIEW=extract $(PNR_CMD) scripts/handoff.tcl > $(HANDOFF)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/extract.log; exit 1; }

$(HANDOFF)/stubcomp_%.spef: $(HANDOFF)/stubcomp_nominal.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $(CAP_SCALE_$*) $@

$(HANDOFF)/stubcomp_%.lib: $(HANDOFF)/stubcomp_%.spef scripts/handoff.tcl $(FLOW_CONSTRAINTS)
	$(HANDOFF_ENV) VIEW=timing CORNER=$* $(PNR_CMD) scripts/handoff.tcl > $(HANDOFF)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/timing_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Constraints, one session for each mode
# -----------------------------------------------------------------------------

$(HANDOFF)/stubcomp_%.sdc: $(HANDOFF_GDS) scripts/handoff.tcl $(FLOW_CONSTRAINTS)
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) VIEW=constraints MODE=$* $(PNR_CMD) scripts/handoff.tcl > $(HANDOFF)/constraints_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/constraints_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Failing case
# -----------------------------------------------------------------------------

# The views check must refuse an abstract that lost a pin
handoff_bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF)_bad
	mkdir -p $(HANDOFF)_bad
	for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF)_bad/$$view; done
	rm $(HANDOFF)_bad/stubcomp.lef
	sed -e 's/^\(  *\)PIN stub_strobe$$/\1PIN stub_strobe_lost/' -e 's/^\(  *\)END stub_strobe$$/\1END stub_strobe_lost/' \
	  $(HANDOFF)/stubcomp.lef > $(HANDOFF)_bad/stubcomp.lef
	! python3 scripts/check_views.py $(HANDOFF)_bad --die $(wordlist 3,4,$(call outline_field,DIE_AREA)) > $(HANDOFF)_bad/check.log
	grep -q 'lacks 1 pins of the abstract: stub_strobe_lost' $(HANDOFF)_bad/check.log
	@echo "check_views.py fails on an abstract that lost a pin, as it must"
