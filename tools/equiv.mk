# -----------------------------------------------------------------------------
# equiv.mk
# Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR      = $(shell realpath -m $(FLOW_BUILD))/equiv
EQUIV_SRAM_LIB = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
EQUIV_CLOCKS   = $(shell python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
EQUIV_WALL     = 900

.PHONY: equiv equiv_bad

# Reference, netlist copy and job in folder $(1) for netlist $(2). scan_out
# leaves both designs, because the RTL ties it low.
define EQUIV_SETUP
	rm -rf $(1)
	mkdir -p $(1)/inputs
	$(SYNTH_EXE) ref --top stubcomp --lib $(FLOW_SLOW_LIB) --lib $(EQUIV_SRAM_LIB) $(addprefix -I ,$(EQUIV_INCLUDES)) \
	  $(if $(NUM_TABLES),-G NUM_TABLES=$(NUM_TABLES)) --remove-port scan_out --threads $(NUM_CORES) \
	  --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(FLOW_DESIGN_FILES) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(2) $(1)/inputs/netlist.v scan_out
	sed -e 's|@CELL_LIBRARY@|$(FLOW_SLOW_LIB)|' -e 's|@SRAM_LIBRARY@|$(EQUIV_SRAM_LIB)|' -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' \
	  -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv.yaml > $(1)/job.yaml
endef

equiv: $(EQUIV_DIR)/report.json

$(STAMPS)/equiv.sum: $(FLOW_RESULTS)/3_place.v $(DESIGN_JSON) $(FLOW_DESIGN_FILES) tools/equiv.mk tools/equiv.yaml scripts/remove_ports.py FORCE
	$(call STAMP,$(NUM_TABLES) $(EQUIV_WALL))

# Only exit 0 is a proof, since a real difference can also end in no answer (2)
$(EQUIV_DIR)/report.json: $(STAMPS)/equiv.sum
	$(call EQUIV_SETUP,$(EQUIV_DIR),$(FLOW_RESULTS)/3_place.v)
	cd $(EQUIV_DIR) || exit 1; start=$$(date +%s); $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; \
	  tail -1 run.log; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || { rm -f report.json; exit 1; }

# A netlist with one gate changed must be found unequal (exit 1)
equiv_bad: $(FLOW_RESULTS)/3_place.v
	mkdir -p $(FLOW_BUILD)/cases
	sed -f tests/cases/changed_gate.sed $< > $(FLOW_BUILD)/cases/changed_gate.v
	! cmp -s $< $(FLOW_BUILD)/cases/changed_gate.v
	$(call EQUIV_SETUP,$(EQUIV_DIR)_bad,$(FLOW_BUILD)/cases/changed_gate.v)
	cd $(EQUIV_DIR)_bad || exit 1; $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; \
	  tail -1 run.log; [ $$status -eq 1 ]
	@echo "eqcheck finds the changed gate, as it must"
