# ============================================================================
# spares.mk - release 2.1, the 1.2 GHz grade with spare cells
# ============================================================================
# Included by the Makefile after grade.mk, whose synthesis, floorplan and
# global placement the release shares.

SPARE_DIR    := $(BUILD)/g1200s
SPARE_CONFIG := signoff/$(DESIGN)_1200_spares.toml
SPARE_START  := $(GRADE_DIR)/flow/gplaced.odb

# The grade's stages from its globally placed database on, in the release's
# own folders, with the spare stage ahead of legal placement
SPARE_MAKE = $(MAKE) --no-print-directory \
    SYNTH_DIR=$(GRADE_DIR)/synth FLOW_NETLIST=$(GRADE_DIR)/synth/$(DESIGN).v \
    FLOW_DIR=$(SPARE_DIR)/flow BACKEND_DIR=$(SPARE_DIR)/backend \
    EQUIV_DIR=$(SPARE_DIR)/equivalence EQUIV_RUN=$(BUILD_DIR)/g1200s/equivalence/run \
    SCAN_DIR=$(SPARE_DIR)/scan SCAN_NETLIST=$(SPARE_DIR)/flow/placed.v \
    SCAN_REPORT=$(GRADE_DIR)/flow/reports/scan_chains.txt \
    RTL_FILES="$(GRADE_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) SYNTH_AIM=$(GRADE_SYNTH_AIM) FLOW_GRADE=1200 \
    PIN_SOURCE_DEF=$(GRADE_PIN_DEF) FLOORPLAN_START_DEF=$(GRADE_DIR)/flow/scan.def \
    SPARE_START=$(SPARE_START) PLACE_START=$(SPARE_DIR)/flow/spares.odb HANDOFF_SPARES=1

# ============================================================================
# Stages and checks
# ============================================================================

SPARE_TARGETS := spares place trial-route trial-ir equivalence cts route finish views \
                 check-floorplan check-clock check-vt check-scan check-sources check-stack-views \
                 check-scan-routed handoff-layout \
                 check-spares check-spares-distance check-spares-area check-spares-cases

.PHONY: $(addprefix spare-,$(SPARE_TARGETS)) spare-layout spare-base
$(addprefix spare-,$(SPARE_TARGETS)): spare-%: spare-base
	$(SPARE_MAKE) $*

spare-layout: spare-base
	$(SPARE_MAKE) finish views

# The grade's database through global placement and scan stitching
spare-base: $(GRADE_DESIGN) $(GRADE_PIN_DEF)
	$(GRADE_MAKE) $(SPARE_START)

# ============================================================================
# Checks of the release
# ============================================================================

# Own checks of the spares on every stage of the layout, and those that CI
# runs on the placed database
SPARE_CHECKS    := spare-check-spares spare-check-spares-distance spare-check-spares-area spare-check-spares-cases
SPARE_CI_CHECKS := spare-check-floorplan spare-check-scan $(SPARE_CHECKS)

# ============================================================================
# Picture
# ============================================================================

# OpenROAD draws the layout from the DEF; ImageMagick marks the clusters
SPARE_IMAGE := $(SPARE_DIR)/backend/spares.png

.PHONY: spare-image
spare-image: $(SPARE_IMAGE)

$(SPARE_IMAGE): $(SPARE_DIR)/backend/final.def $(SPARE_DIR)/backend/handoff/$(DESIGN)_spares.txt \
                flow/spare_image.tcl flow/spare_mark.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_OUT=$(@:.png=_plain.png) \
	    $(OPENROAD) -exit -no_splash flow/spare_image.tcl 2>&1 | tee $(SPARE_DIR)/backend/logs/spare_image.log
	$(PYTHON_EXE) flow/spare_mark.py --image $(@:.png=_plain.png) \
	    --spares $(SPARE_DIR)/backend/handoff/$(DESIGN)_spares.txt --out $@
