# -----------------------------------------------------------------------------
# sources.mk
# Patched copies of the RTL, model and benches
# -----------------------------------------------------------------------------

# Revision B's patch on copies of the base; the revision B layout and the
# compact derivative build from them
METAL_BUILD      = $(BUILD)/metal
METAL_SOURCES    = $(METAL_BUILD)/src
METAL_PATCHES   ?= eco/revision_b.patch
METAL_DESIGN     = $(METAL_SOURCES)/design.json

# The RTL, model and benches are copied and patched; rtl/, model/, tb/ and
# tests/ stay those of the base. The copy's design description names the
# patched files.
.PHONY: metal_sources

metal_sources: $(METAL_DESIGN)

# Sources of folder $(1) patched by $(2) in turn; $(3), when given, names the
# SRAM master in the copy's design description
define PATCH_SOURCES
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl model tb $(1)/
	cp tests/stubcomp_gating_tb.sv $(1)/tests/
	for patch_file in $(2); do \
	  patch -p1 --no-backup-if-mismatch -d $(1) < $$patch_file || exit 1; \
	done
	python3 -c 'import json, sys; \
	  prefix = sys.argv[2] + "/"; \
	  moved = lambda path: prefix + path if path.split("/")[0] in ("rtl", "model", "tb") else path; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["model"] = moved(design["model"]); \
	  bench = design["bench"]; \
	  bench["files"] = [moved(path) for path in bench["files"]]; \
	  bench["inc"] = [moved(path) for path in bench["inc"]]; \
	  design["macros"] = sys.argv[3:] or design["macros"]; \
	  json.dump(design, open(sys.argv[2] + "/design.json", "w"), indent=2)' design.json $(1) $(3)
endef

$(METAL_DESIGN): $(METAL_PATCHES) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/*/*.sv) \
    tests/stubcomp_gating_tb.sv
	$(call PATCH_SOURCES,$(METAL_SOURCES),$(METAL_PATCHES))
