# ============================================================================
# masked.mk - release 3.2, STATUS masked in a clk reset by metal-only ECO
# ============================================================================
# Included by the Makefile after compact.mk, whose routed release 3.0 the ECO
# starts from.

MASK_DIR    := $(BUILD)/g1200m
MASK_SRC    := $(MASK_DIR)/src
MASK_CONFIG := signoff/$(DESIGN)_1200_masked.toml

# ============================================================================
# Patched copy of the sources
# ============================================================================

# Release 2.2's copy with release 3.2's two patches applied after its own.
# MASK_FAULT names one more patch, a deliberate fault for the fault runs.
MASK_PATCHES   ?= eco/masked_rtl.patch eco/masked_bench.patch $(MASK_FAULT)
MASK_DESIGN    := $(MASK_DIR)/design.json
MASK_RTL_FILES := $(patsubst rtl/grd_ring.sv,$(MASK_SRC)/rtl/grd_ring.sv,$(RTL_FILES))

.PHONY: masked-sources
masked-sources: $(MASK_DESIGN)

$(MASK_SRC).hash: $(DROP_DESIGN) FORCE
	$(call update_hash,$(MASK_PATCHES) $(DROP_SRC).hash flow/grade_design.py,patches=$(MASK_PATCHES) period=$(GRADE_PERIOD))

$(MASK_DESIGN): $(MASK_SRC).hash
	rm -rf $(MASK_SRC)
	mkdir -p $(MASK_SRC)
	cp -r $(addprefix $(DROP_SRC)/,$(ECO_COPIED)) $(MASK_SRC)/
	for patch in $(MASK_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        -d $(MASK_SRC) -i $(abspath $$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON_EXE) flow/grade_design.py --design design.json \
	    --copy $(MASK_SRC) --copied $(DROP_COPIED) --period $(GRADE_PERIOD) --sdc $(GRADE_SDC_FUNC) --out $@

# A patch whose context no longer matches must stop the copy, behind the
# release's own patches
.PHONY: check-masked-patch-cases
check-masked-patch-cases: $(DROP_DESIGN)
	test -n "$(wildcard tests/cases/eco_*.patch)" || { echo "no bad patches in tests/cases"; exit 1; }
	for case in tests/cases/eco_*.patch; do \
	    name=masked_$$(basename $$case .patch); \
	    log=$(BUILD)/tests/$$name.log; \
	    mkdir -p $(BUILD)/tests; \
	    if $(MAKE) --no-print-directory masked-sources MASK_DIR=$(BUILD)/tests/$$name \
	        MASK_PATCHES="$(MASK_PATCHES) $$case" > $$log 2>&1; then \
	        echo "$$case applied, but must not"; exit 1; \
	    fi; \
	    grep -F "$$case does not apply" $$log || { tail -5 $$log; exit 1; }; \
	done

# ============================================================================
# Bench
# ============================================================================

MASK_BENCH = $(MAKE) --no-print-directory TB_DESIGN_JSON=$(MASK_DESIGN) TB_DIR=$(MASK_DIR)/tb

.PHONY: masked-bench masked-bench-four-state
masked-bench: $(MASK_DESIGN)
	$(MASK_BENCH) bench

masked-bench-four-state: $(MASK_DESIGN)
	$(MASK_BENCH) bench-four-state

# ============================================================================
# Synthesis
# ============================================================================

# Release 3.0's settings, into a folder of the release's own
MASK_MAKE = $(MAKE) --no-print-directory $(COMPACT_COMMON) \
    SYNTH_DIR=$(MASK_DIR)/synth FLOW_NETLIST=$(MASK_DIR)/synth/$(DESIGN).v RTL_FILES="$(MASK_RTL_FILES)" \
    FLOW_DIR=$(MASK_DIR)/flow BACKEND_DIR=$(MASK_DIR)/backend \
    EQUIV_DIR=$(MASK_DIR)/equivalence EQUIV_RUN=$(BUILD_DIR)/g1200m/equivalence/run \
    SCAN_DIR=$(MASK_DIR)/scan SCAN_NETLIST=$(MASK_DIR)/backend/views/$(DESIGN).v \
    SCAN_REPORT=$(COMPACT_BASE)/reports/scan_chains.txt HANDOFF_SPARES=1

.PHONY: masked-synth
masked-synth: $(MASK_DESIGN)
	$(MASK_MAKE) synth

# ============================================================================
# ECO on the routed release 3.0
# ============================================================================

# The plan maps the change onto the spares and picks the nets from release
# 3.0's final netlist and DEF. Release 2.2's connect, route, splice and load
# steps, which take any plan, connect it on 3.0's final database, route the
# changed nets on M1 to M4 with every other wire held, and write the routed
# database. The finish stage of 3.0, run unchanged on the result, writes the
# database, netlist, parasitics and abstract.
MASK_BACKEND     := $(MASK_DIR)/backend
MASK_REPORTS     := $(MASK_BACKEND)/reports
MASK_START       := $(COMPACT_DIR)/backend
MASK_START_FILES := $(MASK_START)/final.odb $(MASK_START)/final.def $(MASK_START)/views/$(DESIGN).v \
                    $(COMPACT_FLOW)/reports/spares.tsv
MASK_PLAN        := $(MASK_REPORTS)/eco_plan.tcl
MASK_USED        := $(MASK_REPORTS)/eco_spares.tsv

# The later steps of 3.0 (GDS, pictures, timing models, hand-off and checks)
# run in a second make on the release's folder, which takes the routed
# database as given
MASK_LAYOUT = $(MASK_MAKE) -o $(MASK_BACKEND)/route.odb

.PHONY: masked-plan masked-route masked-layout
masked-plan:   $(MASK_PLAN)
masked-route:  $(MASK_BACKEND)/route.odb
masked-layout: $(MASK_BACKEND)/route.odb
	$(MASK_LAYOUT) finish views

ifneq ($(BACKEND_DIR),$(MASK_BACKEND))

MASK_ENV = FLOW_GRADE=compact PIN_SOURCE_DEF=$(GRADE_PIN_DEF) BACKEND_BUILD=$(MASK_BACKEND) ECO_PLAN=$(MASK_PLAN)

define run_masked
	@mkdir -p $(MASK_BACKEND)/logs $(MASK_REPORTS)
	$(MASK_ENV) $(2) $(PNR) -exit -no_splash $(1) 2>&1 | tee $(MASK_BACKEND)/logs/$(3).log
endef

$(MASK_BACKEND)/plan.hash: FORCE
	@for file in $(MASK_START_FILES); do \
	    test -f $$file || { echo "$$file is missing: make compact-layout builds release 3.0"; exit 1; }; \
	done
	$(call update_hash,flow/masked.mk flow/eco_masked_plan.py $(MASK_START_FILES))

$(MASK_PLAN) $(MASK_USED) &: $(MASK_BACKEND)/plan.hash
	@mkdir -p $(MASK_BACKEND)/logs $(MASK_REPORTS)
	$(PYTHON_EXE) flow/eco_masked_plan.py --netlist $(MASK_START)/views/$(DESIGN).v \
	    --def $(MASK_START)/final.def --spares $(COMPACT_FLOW)/reports/spares.tsv \
	    --plan $(MASK_PLAN) --used $(MASK_USED) \
	    --record $(MASK_REPORTS)/eco_plan.txt 2>&1 | tee $(MASK_BACKEND)/logs/eco_plan.log

$(MASK_BACKEND)/eco.hash: $(MASK_PLAN) FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/masked.mk flow/eco_dropped.tcl flow/eco_dropped_route.tcl \
	    flow/eco_splice.py flow/eco_dropped_load.tcl $(MASK_PLAN) $(MASK_START)/final.odb)

$(MASK_BACKEND)/route.odb $(MASK_BACKEND)/route.def $(MASK_REPORTS)/eco_nets.txt &: $(MASK_BACKEND)/eco.hash
	$(call run_masked,flow/eco_dropped.tcl,ECO_START_DB=$(MASK_START)/final.odb,eco_connect)
	$(call run_masked,flow/eco_dropped_route.tcl,,eco_route)
	$(PYTHON_EXE) flow/eco_splice.py --patched $(MASK_BACKEND)/eco_patched.def \
	    --scratch $(MASK_BACKEND)/eco_scratch.def --plan $(MASK_PLAN) --out $(MASK_BACKEND)/eco_routed.def
	$(call run_masked,flow/eco_dropped_load.tcl,,eco_load)

endif

# ============================================================================
# Timing of the new paths and pictures around the change
# ============================================================================

.PHONY: masked-timing masked-images
masked-timing: $(MASK_REPORTS)/eco_timing.txt

$(MASK_REPORTS)/eco_timing.txt: $(MASK_BACKEND)/final.odb $(MASK_PLAN) flow/eco_masked_timing.tcl
	$(call run_masked,flow/eco_masked_timing.tcl,SDC_FUNC=$(GRADE_SDC_FUNC),eco_timing)

# OpenROAD draws cells and signal wires from each final DEF, and the used
# spares are outlined on both pictures
masked-images: $(MASK_BACKEND)/eco_before.png $(MASK_BACKEND)/eco_after.png

$(MASK_BACKEND)/eco_%.png: $(MASK_REPORTS)/eco_cells.txt flow/eco_image.tcl flow/eco_mark.py \
                           $(MASK_START)/final.def $(MASK_BACKEND)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIRES=1 ECO_CELLS=$< IMAGE_OUT=$(@:.png=_plain.png) \
	    IMAGE_DEF=$(if $(filter before,$*),$(MASK_START),$(MASK_BACKEND))/final.def \
	    $(OPENROAD) -exit -no_splash flow/eco_image.tcl 2>&1 | tee $(MASK_BACKEND)/logs/eco_image_$*.log
	$(PYTHON_EXE) flow/eco_mark.py --image $(@:.png=_plain.png) --cells $< --out $@

# ============================================================================
# Own checks of the release
# ============================================================================

# Release 3.0's checks on the ECO's layout: the spare inventory takes the
# used spares, and the scan chains are 3.0's, since no flop was added. The
# bad input is a used spare left on its tie net.
MASK_CASES      := tests/cases/spares_used_tied.tcl
MASK_CHECK_MAKE  = $(MASK_LAYOUT) HANDOFF_SPARES_USED=$(MASK_USED) \
    SPARE_LIST=$(COMPACT_FLOW)/reports/spares.tsv SPARE_USED_LIST=$(MASK_USED) SPARE_CHECK_STAGES=final \
    SPARE_CASES="$(MASK_CASES)" SPARE_CASE_INPUTS=

MASK_TARGETS := check-sources check-clock check-vt check-stack-views check-scan-routed handoff-layout \
                check-spares check-spares-distance check-spares-cases
.PHONY: $(addprefix masked-,$(MASK_TARGETS))
$(addprefix masked-,$(MASK_TARGETS)): masked-%: $(MASK_BACKEND)/route.odb
	$(MASK_CHECK_MAKE) $*

MASK_OWN_CHECKS := $(addprefix masked-,$(MASK_TARGETS)) masked-timing masked-images masked-bench-four-state
