# ============================================================================
# dropped.mk - release 2.2, STATUS dropped flag by metal-only ECO
# ============================================================================
# Included by the Makefile after spares.mk, whose routed release 2.1 the ECO
# starts from.

DROP_DIR    := $(BUILD)/g1200d
DROP_SRC    := $(DROP_DIR)/src
DROP_CONFIG := signoff/$(DESIGN)_1200_dropped.toml

# ============================================================================
# Patched copy of the sources
# ============================================================================

# Release 1.1's copy with release 2.2's two patches applied after its own.
# DROP_FAULT names one more patch, a deliberate fault for the fault runs.
DROP_PATCHES  ?= eco/dropped_rtl.patch eco/dropped_bench.patch $(DROP_FAULT)
DROP_DESIGN   := $(DROP_DIR)/design.json
DROP_COPIED   := rtl/grd_ring.sv
DROP_RTL_FILES := $(patsubst rtl/grd_ring.sv,$(DROP_SRC)/rtl/grd_ring.sv,$(RTL_FILES))

.PHONY: dropped-sources
dropped-sources: $(DROP_DESIGN)

$(DROP_SRC).hash: $(ECO_DESIGN) FORCE
	$(call update_hash,$(DROP_PATCHES) $(ECO_SRC).hash flow/grade_design.py,patches=$(DROP_PATCHES) period=$(GRADE_PERIOD))

$(DROP_DESIGN): $(DROP_SRC).hash
	rm -rf $(DROP_SRC)
	mkdir -p $(DROP_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(DROP_SRC)/
	for patch in $(DROP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        -d $(DROP_SRC) -i $(abspath $$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON_EXE) flow/grade_design.py --design design.json \
	    --copy $(DROP_SRC) --copied $(DROP_COPIED) --period $(GRADE_PERIOD) --sdc $(GRADE_SDC_FUNC) --out $@

# A patch whose context no longer matches must stop the copy, behind the
# release's own patches
.PHONY: check-dropped-patch-cases
check-dropped-patch-cases: $(ECO_DESIGN)
	test -n "$(wildcard tests/cases/eco_*.patch)" || { echo "no bad patches in tests/cases"; exit 1; }
	for case in tests/cases/eco_*.patch; do \
	    name=dropped_$$(basename $$case .patch); \
	    log=$(BUILD)/tests/$$name.log; \
	    mkdir -p $(BUILD)/tests; \
	    if $(MAKE) --no-print-directory dropped-sources DROP_DIR=$(BUILD)/tests/$$name \
	        DROP_PATCHES="$(DROP_PATCHES) $$case" > $$log 2>&1; then \
	        echo "$$case applied, but must not"; exit 1; \
	    fi; \
	    grep -F "$$case does not apply" $$log || { tail -5 $$log; exit 1; }; \
	done

# ============================================================================
# Bench
# ============================================================================

DROP_BENCH = $(MAKE) --no-print-directory TB_DESIGN_JSON=$(DROP_DESIGN) TB_DIR=$(DROP_DIR)/tb

.PHONY: dropped-bench dropped-bench-four-state
dropped-bench: $(DROP_DESIGN)
	$(DROP_BENCH) bench

dropped-bench-four-state: $(DROP_DESIGN)
	$(DROP_BENCH) bench-four-state

# ============================================================================
# Synthesis
# ============================================================================

# Release 2.0's settings and aim, into a folder of the release's own
DROP_MAKE = $(MAKE) --no-print-directory \
    SYNTH_DIR=$(DROP_DIR)/synth FLOW_NETLIST=$(DROP_DIR)/synth/$(DESIGN).v \
    FLOW_DIR=$(DROP_DIR)/flow BACKEND_DIR=$(DROP_DIR)/backend \
    EQUIV_DIR=$(DROP_DIR)/equivalence EQUIV_RUN=$(BUILD_DIR)/g1200d/equivalence/run \
    SCAN_DIR=$(DROP_DIR)/scan SCAN_NETLIST=$(DROP_DIR)/backend/views/$(DESIGN).v \
    SCAN_REPORT=$(DROP_DIR)/backend/reports/scan_chains.txt \
    RTL_FILES="$(DROP_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) SYNTH_AIM=$(GRADE_SYNTH_AIM) FLOW_GRADE=1200 \
    PIN_SOURCE_DEF=$(GRADE_PIN_DEF) HANDOFF_SPARES=1

.PHONY: dropped-synth
dropped-synth: $(DROP_DESIGN)
	$(DROP_MAKE) synth

# ============================================================================
# ECO on the routed release 2.1
# ============================================================================

# The plan maps the change onto the spares and picks the nets and the scan
# link from release 2.1's final netlist and DEF. The ECO connects them on
# 2.1's final database, routes the changed nets in a scratch session with
# every other wire held, and splices their wiring into the patched DEF. The
# finish stage of 2.1, run unchanged on the result, writes the database,
# netlist, parasitics and abstract; it finds no gap left to fill.
DROP_BACKEND    := $(DROP_DIR)/backend
DROP_REPORTS    := $(DROP_BACKEND)/reports
DROP_START      := $(SPARE_DIR)/backend
DROP_START_FILES := $(DROP_START)/final.odb $(DROP_START)/final.def $(DROP_START)/views/$(DESIGN).v \
                    $(SPARE_DIR)/flow/reports/spares.tsv $(GRADE_DIR)/flow/reports/scan_chains.txt
DROP_PLAN       := $(DROP_REPORTS)/eco_plan.tcl
DROP_USED       := $(DROP_REPORTS)/eco_spares.tsv
DROP_CHAINS     := $(DROP_REPORTS)/scan_chains.txt
DROP_FINAL      := $(DROP_BACKEND)/final.odb $(DROP_BACKEND)/final.def \
                   $(DROP_BACKEND)/views/$(DESIGN).v $(DROP_BACKEND)/views/$(DESIGN).lef \
                   $(VIEW_CORNERS:%=$(DROP_BACKEND)/views/$(DESIGN)_%.spef)
DROP_LIBERTY     = $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# The later steps of 2.1 (GDS, pictures, timing models, hand-off and checks)
# run in a second make on the release's folder, which takes the routed
# database as given
DROP_LAYOUT = $(DROP_MAKE) -o $(DROP_BACKEND)/route.odb

.PHONY: dropped-plan dropped-route dropped-layout
dropped-plan:   $(DROP_PLAN)
dropped-route:  $(DROP_BACKEND)/route.odb
dropped-layout: $(DROP_BACKEND)/route.odb
	$(DROP_LAYOUT) finish views

ifneq ($(BACKEND_DIR),$(DROP_BACKEND))

DROP_ENV = FLOW_GRADE=1200 PIN_SOURCE_DEF=$(GRADE_PIN_DEF) BACKEND_BUILD=$(DROP_BACKEND) ECO_PLAN=$(DROP_PLAN)

define run_dropped
	@mkdir -p $(DROP_BACKEND)/logs $(DROP_REPORTS)
	$(DROP_ENV) $(2) $(PNR) -exit -no_splash $(1) 2>&1 | tee $(DROP_BACKEND)/logs/$(3).log
endef

$(DROP_BACKEND)/plan.hash: FORCE
	@for file in $(DROP_START_FILES); do \
	    test -f $$file || { echo "$$file is missing: make spare-layout builds release 2.1"; exit 1; }; \
	done
	$(call update_hash,flow/dropped.mk flow/eco_dropped_plan.py $(DROP_START_FILES))

$(DROP_PLAN) $(DROP_USED) $(DROP_CHAINS) &: $(DROP_BACKEND)/plan.hash
	@mkdir -p $(DROP_BACKEND)/logs $(DROP_REPORTS)
	$(PYTHON_EXE) flow/eco_dropped_plan.py --netlist $(DROP_START)/views/$(DESIGN).v \
	    --def $(DROP_START)/final.def --spares $(SPARE_DIR)/flow/reports/spares.tsv \
	    --chains $(GRADE_DIR)/flow/reports/scan_chains.txt --liberty $(DROP_LIBERTY) \
	    --plan $(DROP_PLAN) --used $(DROP_USED) --chains-out $(DROP_CHAINS) \
	    --record $(DROP_REPORTS)/eco_plan.txt 2>&1 | tee $(DROP_BACKEND)/logs/eco_plan.log

$(DROP_BACKEND)/eco.hash: $(DROP_PLAN) FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/dropped.mk flow/eco_dropped.tcl flow/eco_dropped_route.tcl \
	    flow/eco_splice.py flow/eco_dropped_load.tcl $(DROP_PLAN) $(DROP_START)/final.odb)

$(DROP_BACKEND)/route.odb $(DROP_BACKEND)/route.def $(DROP_REPORTS)/eco_nets.txt &: $(DROP_BACKEND)/eco.hash
	$(call run_dropped,flow/eco_dropped.tcl,ECO_START_DB=$(DROP_START)/final.odb,eco_connect)
	$(call run_dropped,flow/eco_dropped_route.tcl,,eco_route)
	$(PYTHON_EXE) flow/eco_splice.py --patched $(DROP_BACKEND)/eco_patched.def \
	    --scratch $(DROP_BACKEND)/eco_scratch.def --plan $(DROP_PLAN) --out $(DROP_BACKEND)/eco_routed.def
	$(call run_dropped,flow/eco_dropped_load.tcl,,eco_load)

endif

# ============================================================================
# Timing of the new paths and pictures around the change
# ============================================================================

.PHONY: dropped-timing dropped-images
dropped-timing: $(DROP_REPORTS)/eco_timing.txt

$(DROP_REPORTS)/eco_timing.txt: $(DROP_BACKEND)/final.odb $(DROP_PLAN) flow/eco_dropped_timing.tcl
	$(call run_dropped,flow/eco_dropped_timing.tcl,SDC_FUNC=$(GRADE_SDC_FUNC),eco_timing)

# OpenROAD draws cells and signal wires from each final DEF, and the used
# spares are outlined on both pictures
dropped-images: $(DROP_BACKEND)/eco_before.png $(DROP_BACKEND)/eco_after.png

$(DROP_BACKEND)/eco_%.png: $(DROP_REPORTS)/eco_cells.txt flow/eco_image.tcl flow/eco_mark.py \
                           $(DROP_START)/final.def $(DROP_BACKEND)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIRES=1 ECO_CELLS=$< IMAGE_OUT=$(@:.png=_plain.png) \
	    IMAGE_DEF=$(if $(filter before,$*),$(DROP_START),$(DROP_BACKEND))/final.def \
	    $(OPENROAD) -exit -no_splash flow/eco_image.tcl 2>&1 | tee $(DROP_BACKEND)/logs/eco_image_$*.log
	$(PYTHON_EXE) flow/eco_mark.py --image $(@:.png=_plain.png) --cells $< --out $@

# ============================================================================
# Own checks of the release
# ============================================================================

# Release 2.1's checks on the ECO's layout: the spare inventory takes the
# used spares and the scan check the new chain order. The bad inputs are a
# used spare left on its tie net and a chain report without the flag's flop.
DROP_CASES      := tests/cases/spares_used_tied.tcl tests/cases/scan_spare_unreported.tcl
DROP_CHECK_MAKE  = $(DROP_LAYOUT) HANDOFF_SPARES_USED=$(DROP_USED) \
    SPARE_LIST=$(SPARE_DIR)/flow/reports/spares.tsv SPARE_USED_LIST=$(DROP_USED) SPARE_CHECK_STAGES=final \
    SPARE_CASES="$(DROP_CASES)" SPARE_CASE_INPUTS=

DROP_TARGETS := check-sources check-clock check-vt check-stack-views check-scan-routed handoff-layout \
                check-spares check-spares-distance check-spares-cases
.PHONY: $(addprefix dropped-,$(DROP_TARGETS))
$(addprefix dropped-,$(DROP_TARGETS)): dropped-%: $(DROP_BACKEND)/route.odb
	$(DROP_CHECK_MAKE) $*

DROP_OWN_CHECKS := $(addprefix dropped-,$(DROP_TARGETS)) dropped-timing dropped-images dropped-bench-four-state

# The checks that CI runs on the ECO's layout
DROP_CI_CHECKS := dropped-check-spares dropped-check-spares-cases dropped-check-scan-routed dropped-timing
