# ============================================================================
# compact.mk - release 3.0, the 1.2 GHz grade in a smaller outline
# ============================================================================
# Included by the Makefile after dropped.mk, whose patched copy of the
# sources release 3.0 synthesizes.

COMPACT_DIR    := $(BUILD)/g1200c
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_CONFIG := signoff/$(DESIGN)_1200_compact.toml
COMPACT_BASE   := $(COMPACT_DIR)/base
COMPACT_FLOW   := $(COMPACT_DIR)/flow

# Release 2.2's sources, exactly as its design file lists them
COMPACT_RTL_FILES := $(DROP_RTL_FILES)

# ============================================================================
# Sources
# ============================================================================

.PHONY: compact-sources
compact-sources: $(COMPACT_DESIGN)

$(COMPACT_DIR)/sources.hash: $(DROP_DESIGN) FORCE
	$(call update_hash,design.json flow/grade_design.py $(COMPACT_RTL_FILES),files=$(COMPACT_RTL_FILES) period=$(GRADE_PERIOD))

$(COMPACT_DESIGN): $(COMPACT_DIR)/sources.hash
	$(PYTHON_EXE) flow/grade_design.py --design design.json \
	    --copy $(DROP_SRC) --copied $(DROP_COPIED) --period $(GRADE_PERIOD) --sdc $(GRADE_SDC_FUNC) --out $@

# ============================================================================
# Stages
# ============================================================================

# Release 2.0's synthesis settings and aim, the outline's own floorplan
# settings, and the pins in the order of release 1.0's floorplan
COMPACT_COMMON = SYNTH_DIR=$(COMPACT_DIR)/synth FLOW_NETLIST=$(COMPACT_DIR)/synth/$(DESIGN).v \
    RTL_FILES="$(COMPACT_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) SYNTH_AIM=$(GRADE_SYNTH_AIM) \
    FLOW_GRADE=compact PIN_SOURCE_DEF=$(GRADE_PIN_DEF) CHECK_OUTLINE=compact \
    SOURCES_COMMITTED=signoff/$(DESIGN)_compact_sources.toml

# The base runs through global placement and stitching
COMPACT_BASE_MAKE = $(MAKE) --no-print-directory $(COMPACT_COMMON) \
    FLOW_DIR=$(COMPACT_BASE) BACKEND_DIR=$(COMPACT_DIR)/backend PLACE_GLOBAL_ONLY=1

# The release adds its spares to that and runs every later stage
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_COMMON) \
    FLOW_DIR=$(COMPACT_FLOW) BACKEND_DIR=$(COMPACT_DIR)/backend \
    EQUIV_DIR=$(COMPACT_DIR)/equivalence EQUIV_RUN=$(BUILD_DIR)/g1200c/equivalence/run \
    SCAN_DIR=$(COMPACT_DIR)/scan SCAN_NETLIST=$(COMPACT_FLOW)/placed.v \
    SCAN_REPORT=$(COMPACT_BASE)/reports/scan_chains.txt \
    FLOORPLAN_START_DEF=$(COMPACT_BASE)/scan.def \
    FLOORPLAN_CASES="$(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))" \
    SPARE_START=$(COMPACT_BASE)/gplaced.odb PLACE_START=$(COMPACT_FLOW)/spares.odb HANDOFF_SPARES=1

.PHONY: compact-synth compact-base compact-layout
compact-synth: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth

compact-base: $(COMPACT_DESIGN) $(GRADE_PIN_DEF)
	$(COMPACT_BASE_MAKE) $(COMPACT_BASE)/gplaced.odb

compact-layout: compact-base
	$(COMPACT_MAKE) finish views

COMPACT_TARGETS := spares place trial-route trial-ir equivalence cts route finish views \
                   check-floorplan check-clock check-vt check-scan check-sources check-stack-views \
                   check-scan-routed handoff-layout \
                   check-spares check-spares-distance check-spares-area check-spares-cases

.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))
$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: compact-base
	$(COMPACT_MAKE) $*

# ============================================================================
# Bench
# ============================================================================

COMPACT_BENCH = $(MAKE) --no-print-directory TB_DESIGN_JSON=$(COMPACT_DESIGN) TB_DIR=$(COMPACT_DIR)/tb

.PHONY: compact-bench-four-state
compact-bench-four-state: $(COMPACT_DESIGN)
	$(COMPACT_BENCH) bench-four-state

# ============================================================================
# Checks of the release
# ============================================================================

COMPACT_SPARE_CHECKS := compact-check-spares compact-check-spares-distance compact-check-spares-area \
                        compact-check-spares-cases
COMPACT_CI_CHECKS    := compact-check-floorplan compact-check-scan $(COMPACT_SPARE_CHECKS)
COMPACT_OWN_CHECKS   := compact-check-sources compact-check-floorplan compact-check-clock compact-check-vt \
                        compact-check-stack-views handoff-3.0 compact-check-scan-routed \
                        $(COMPACT_SPARE_CHECKS) compact-bench-four-state

# ============================================================================
# Reports from release 2.1
# ============================================================================

# The hold buffers in front of each macro input of release 2.1's routed
# layout, which set the macro channels of flow/settings_compact.tcl
.PHONY: hold-count
hold-count: $(SPARE_DIR)/backend/reports/hold_count.tsv

$(SPARE_DIR)/backend/reports/hold_count.tsv: $(SPARE_DIR)/backend/final.def flow/hold_count.py
	$(PYTHON_EXE) flow/hold_count.py --def $< --lef $(MACRO_LEF_FILES) --out $@
