# -----------------------------------------------------------------------------
# sim.mk
# Scan shift, four-state reset and gate watch simulations
# -----------------------------------------------------------------------------

SIM_BUILD     ?= build/sim
SIM_THREADS   ?= 4
SIM_TIMEOUT    = 900
SCAN_NETLIST  ?= $(FLOW_RESULTS)/3_place.v
RESET_NETLIST ?= $(FLOW_RESULTS)/3_place.v

# The kit's cell and SRAM models, zero delay. A netlist starts unknown in
# every flop and is run without its specify blocks.
SIM_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS  = $(SIM_KIT)/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/$(SRAM).v
SIM_RUN     = timeout $(SIM_TIMEOUT) $(SIM_CMD) -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) $(SIM_MODELS)

.PHONY: scan_sim scan_sim_bad xsim xsim_netlist xsim_bad gate_sim gate_sim_bad

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Chains of netlist $(1) traced and shifted in folder $(2). The shift runs
# even where the trace fails, so that each gives its own verdict.
define SCAN_SHIFT
	rm -rf $(2)
	mkdir -p $(2)
	touch $(2)/lengths.f
	python3 scripts/scan_chains.py $(1) --plusargs $(2)/lengths.f > $(2)/trace.log 2>&1; echo $$? > $(2)/trace.status
	$(SIM_RUN) $(1) tb/scan/stubcomp_scan_tb.sv --top stubcomp_scan_tb -f $(2)/lengths.f \
	  > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	cat $(2)/trace.log
	grep -E '^(PASS|FAIL) chain|^SCAN SHIFT' $(2)/sim.log || tail -5 $(2)/sim.log
endef

scan_sim: $(SCAN_NETLIST)
	$(call SCAN_SHIFT,$<,$(SIM_BUILD)/scan)
	grep -q '^SCAN TRACE PASS' $(SIM_BUILD)/scan/trace.log && [ "$$(cat $(SIM_BUILD)/scan/trace.status)" = 0 ]
	grep -q '^SCAN SHIFT PASS' $(SIM_BUILD)/scan/sim.log && [ "$$(cat $(SIM_BUILD)/scan/sim.status)" = 0 ]

# One flop's scan input tied low must fail the shift, an $$error (exit 1)
scan_sim_bad: $(SCAN_NETLIST)
	mkdir -p $(SIM_BUILD)/cases
	sed -f tests/cases/tied_scan_data.sed $< > $(SIM_BUILD)/cases/tied_scan_data.v
	! cmp -s $< $(SIM_BUILD)/cases/tied_scan_data.v
	$(call SCAN_SHIFT,$(SIM_BUILD)/cases/tied_scan_data.v,$(SIM_BUILD)/tied_scan_data)
	[ "$$(cat $(SIM_BUILD)/tied_scan_data/sim.status)" = 1 ]
	$(call EXPECT_FAILURE,tests/cases/tied_scan_data.sed,$(SIM_BUILD)/tied_scan_data/sim.log)

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

# Sources $(1) run from unknown state through both resets in folder $(2)
define RESET_CHECK
	rm -rf $(2)
	mkdir -p $(2)
	$(SIM_RUN) $(1) tb/reset/stubcomp_reset_tb.sv --top stubcomp_reset_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	grep -E '^(FAIL|RESET CHECK)' $(2)/sim.log || tail -5 $(2)/sim.log
endef

xsim: $(DESIGN_JSON) $(FLOW_DESIGN_FILES)
	$(call RESET_CHECK,$(FLOW_DESIGN_FILES),$(SIM_BUILD)/reset)
	grep -q '^RESET CHECK PASS' $(SIM_BUILD)/reset/sim.log && [ "$$(cat $(SIM_BUILD)/reset/sim.status)" = 0 ]

xsim_netlist: $(RESET_NETLIST)
	$(call RESET_CHECK,$<,$(SIM_BUILD)/reset_netlist)
	grep -q '^RESET CHECK PASS' $(SIM_BUILD)/reset_netlist/sim.log && [ "$$(cat $(SIM_BUILD)/reset_netlist/sim.status)" = 0 ]

# The RTL with one reset taken out, patched in a copy, must fail the check
XSIM_CASE = $(SIM_BUILD)/cases/unreset_draining

xsim_bad: $(DESIGN_JSON) $(FLOW_DESIGN_FILES)
	rm -rf $(XSIM_CASE)
	mkdir -p $(XSIM_CASE)
	cp -r rtl $(XSIM_CASE)/
	patch --quiet -d $(XSIM_CASE) -p1 < tests/cases/unreset_draining.patch
	$(call RESET_CHECK,$(addprefix $(XSIM_CASE)/,$(FLOW_DESIGN_FILES)),$(SIM_BUILD)/unreset_draining)
	[ "$$(cat $(SIM_BUILD)/unreset_draining/sim.status)" = 1 ]
	$(call EXPECT_FAILURE,tests/cases/unreset_draining.patch,$(SIM_BUILD)/unreset_draining/sim.log)

# -----------------------------------------------------------------------------
# Clock gate enables
# -----------------------------------------------------------------------------

# The locked bench's runs $(GATE_TESTS) on sources $(1) under the gate watch,
# in folder $(2)
GATE_TESTS = workload registers core_reset port_reset
GATE_BENCH = model/stubcomp_model_pkg.sv model/stubcomp_decoder_pkg.sv tb/stubcomp_tb.sv \
  tests/gating/stubcomp_gate_watch.sv -I tb --top stubcomp_gate_watch

define GATE_WATCH
	rm -rf $(2)
	mkdir -p $(2)
	for test in $(3); do \
	  $(SIM_RUN) $(1) $(GATE_BENCH) +test=$$test +period_ns=8.333 > $(2)/$$test.log 2>&1; \
	  echo $$? > $(2)/$$test.status; \
	  echo "$$test: $$(tail -n 1 $(2)/$$test.log)"; \
	done
endef

gate_sim: $(DESIGN_JSON) $(FLOW_DESIGN_FILES)
	$(call GATE_WATCH,$(FLOW_DESIGN_FILES),$(SIM_BUILD)/gates,$(GATE_TESTS))
	for test in $(GATE_TESTS); do \
	  grep -q '^BENCH PASS' $(SIM_BUILD)/gates/$$test.log && \
	  [ "$$(tail -n 1 $(SIM_BUILD)/gates/$$test.log)" = "GATE WATCH PASS" ] && \
	  [ "$$(cat $(SIM_BUILD)/gates/$$test.status)" = 0 ] || exit 1; \
	done

# Event counter gates held open, patched into a copy of the RTL, keep the
# bench passing but must fail the watch
GATE_CASE = $(SIM_BUILD)/cases/counter_gate_open

gate_sim_bad: $(DESIGN_JSON) $(FLOW_DESIGN_FILES)
	rm -rf $(GATE_CASE)
	mkdir -p $(GATE_CASE)
	cp -r rtl $(GATE_CASE)/
	patch --quiet -d $(GATE_CASE) -p1 < tests/cases/counter_gate_open.patch
	$(call GATE_WATCH,$(addprefix $(GATE_CASE)/,$(FLOW_DESIGN_FILES)),$(SIM_BUILD)/counter_gate_open,workload)
	grep -q '^BENCH PASS' $(SIM_BUILD)/counter_gate_open/workload.log
	[ "$$(cat $(SIM_BUILD)/counter_gate_open/workload.status)" = 1 ]
	$(call EXPECT_FAILURE,tests/cases/counter_gate_open.patch,$(SIM_BUILD)/counter_gate_open/workload.log)

# -----------------------------------------------------------------------------
# Window address of the fine-zone derivative
# -----------------------------------------------------------------------------

# The gating bench's fine_zone run on the derivative's RTL in folder $(1),
# with log $(2); its verdict is the bench's last line
FINE_ZONE_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FINE_DESIGN) 2>/dev/null)
FINE_ZONE_RUN   = timeout $(SIM_TIMEOUT) $(SIM_CMD) -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) \
  $(SIM_KIT)/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/$(FINE_SRAM).v

define FINE_ZONE_SIM
	$(FINE_ZONE_RUN) $(patsubst $(FINE_SOURCES)/%,$(1)/%,$(FINE_ZONE_FILES)) $(1)/tests/stubcomp_gating_tb.sv \
	  --top stubcomp_gating_tb +test=fine_zone > $(2) 2>&1; echo "fine_zone: $$(tail -n 1 $(2))"
endef

# The run passes on the derivative's sources, and a window address bit
# dropped or swapped, patched into a copy, must fail it
FINE_ZONE_CASES = dropped_zone_bit swapped_zone_bit

.PHONY: fine_zone_bad fine_zone_run

fine_zone_bad: fine_zone_run $(FINE_ZONE_CASES:%=fine_zone_case_%)

fine_zone_run: $(FINE_DESIGN)
	mkdir -p $(FINE_CHECKS)
	$(call FINE_ZONE_SIM,$(FINE_SOURCES),$(FINE_CHECKS)/fine_zone.log)
	[ "$$(tail -n 1 $(FINE_CHECKS)/fine_zone.log)" = "BENCH PASS" ]

fine_zone_case_%: $(FINE_DESIGN)
	rm -rf $(FINE_CHECKS)/$*
	mkdir -p $(FINE_CHECKS)/$*
	cp -r $(FINE_SOURCES)/rtl $(FINE_SOURCES)/tests $(FINE_CHECKS)/$*/
	patch --quiet -d $(FINE_CHECKS)/$* -p1 < tests/cases/$*.patch
	$(call FINE_ZONE_SIM,$(FINE_CHECKS)/$*,$(FINE_CHECKS)/$*.log)
	grep -q '^BENCH FAIL' $(FINE_CHECKS)/$*.log
	$(call EXPECT_FAILURE,tests/cases/$*.patch,$(FINE_CHECKS)/$*.log)
