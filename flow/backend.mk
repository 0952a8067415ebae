# ============================================================================
# backend.mk - clock tree, routing, finish and views of grd_engine
# ============================================================================
# Included by the Makefile after flow/flow.mk, whose exports, run tools and
# placed database it takes.

BACKEND_DIR := $(BUILD)/backend
VIEW_DIR    := $(BACKEND_DIR)/views

export BACKEND_BUILD = $(BACKEND_DIR)
export RCX_RULES     = $(DERIVED_RCX_RULES)
export SDC_SHIFT

VIEW_CORNERS := SS TT FF
PYTHON_EXE   ?= python3

BACKEND_LIBS   := $(foreach corner,TT FF,$(foreach vt,LVT SLVT RVT, \
                      $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*))))
BACKEND_COMMON := flow/backend.mk flow/settings.tcl flow/corners.tcl flow/timing_report.tcl \
                  $(FLOW_TECH_FILES) $(FLOW_KIT_FILES) $(BACKEND_LIBS) $(DERIVED_RCX_RULES) \
                  $(SDC_FUNC) $(SDC_SHIFT) /opt/signoff/sdc.tcl

# Runs one stage script with its log; a third argument sets more variables
define run_backend
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	$(3) $(PNR) -exit -no_splash $(1) 2>&1 | tee $(BACKEND_DIR)/logs/$(2).log
endef

.PHONY: cts route leakage finish views check-clock check-vt

cts:    $(BACKEND_DIR)/cts.odb
route:  $(BACKEND_DIR)/route.odb
leakage: $(BACKEND_DIR)/leakage.odb
finish: $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/$(DESIGN).gds $(BACKEND_DIR)/$(DESIGN).png $(VIEW_DIR)/sdc.stamp
views:  $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib)

# ============================================================================
# Clock tree
# ============================================================================

$(BACKEND_DIR)/cts.hash: $(FLOW_DIR)/placed.odb FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/cts.tcl flow/clock_network.tcl $(FLOW_DIR)/placed.odb)

$(BACKEND_DIR)/cts.odb $(BACKEND_DIR)/cts.def &: $(BACKEND_DIR)/cts.hash
	$(call run_backend,flow/cts.tcl,cts)

# ============================================================================
# Routing
# ============================================================================

$(BACKEND_DIR)/route.hash: $(BACKEND_DIR)/cts.odb FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/route.tcl flow/global_route_setup.tcl $(BACKEND_DIR)/cts.odb)

$(BACKEND_DIR)/route.odb $(BACKEND_DIR)/route.def &: $(BACKEND_DIR)/route.hash
	$(call run_backend,flow/route.tcl,route)

# ============================================================================
# Finish
# ============================================================================

FINAL_OUTPUTS := $(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def $(VIEW_DIR)/$(DESIGN).v \
                 $(VIEW_DIR)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.spef)

# A release with a stage after routing starts the finish from its database
FINISH_START ?= $(BACKEND_DIR)/route.odb

$(BACKEND_DIR)/finish.hash: $(FINISH_START) FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/finish.tcl $(FINISH_START))

$(FINAL_OUTPUTS) &: $(BACKEND_DIR)/finish.hash
	$(call run_backend,flow/finish.tcl,finish,FINISH_START=$(FINISH_START))

# ============================================================================
# Leakage recovery
# ============================================================================

# Threshold swaps on the routed database, for a release whose settings ask
$(BACKEND_DIR)/leakage.hash: $(BACKEND_DIR)/route.odb FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/leakage.tcl $(BACKEND_DIR)/route.odb)

$(BACKEND_DIR)/leakage.odb $(BACKEND_DIR)/leakage.def &: $(BACKEND_DIR)/leakage.hash
	$(call run_backend,flow/leakage.tcl,leakage)

# Cell layouts of every threshold in use; the SRAM macros have none
GDS_CELLS  := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS   := $(TECH_LEF) $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)
GDS_INPUTS := $(BACKEND_DIR)/final.def flow/gds.py $(DERIVED_LYT) $(GDS_CELLS) $(GDS_LEFS)

$(BACKEND_DIR)/gds.hash: $(BACKEND_DIR)/final.def FORCE
	$(call update_hash,$(GDS_INPUTS))

$(BACKEND_DIR)/$(DESIGN).gds: $(BACKEND_DIR)/gds.hash
	$(PYTHON_EXE) flow/gds.py --def $(BACKEND_DIR)/final.def --lyt $(DERIVED_LYT) \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake(ram|regfile).*' \
	    --top $(DESIGN) --out $@ 2>&1 | tee $(BACKEND_DIR)/logs/gds.log

# OpenROAD draws the pictures, from the DEF
$(BACKEND_DIR)/image.hash: $(BACKEND_DIR)/final.def FORCE
	$(call update_hash,$(BACKEND_DIR)/final.def flow/final_image.tcl flow/settings.tcl)

$(BACKEND_DIR)/$(DESIGN).png $(BACKEND_DIR)/$(DESIGN)_clock.png &: $(BACKEND_DIR)/image.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/final_image.tcl 2>&1 \
	    | tee $(BACKEND_DIR)/logs/final_image.log

# Hand-off copies of the constraints of each mode
$(VIEW_DIR)/sdc.stamp: $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEW_DIR)
	cp $^ $(VIEW_DIR)/
	touch $@

# ============================================================================
# Timing models
# ============================================================================

# The functional constraints without their driving cells, which the model
# would otherwise count into every arc
$(VIEW_DIR)/$(DESIGN)_views.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEW_DIR)/views.hash: $(BACKEND_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_views.sdc FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/views.tcl $(BACKEND_DIR)/final.odb \
	    $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.spef) $(VIEW_DIR)/$(DESIGN)_views.sdc)

# One session a corner
$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/views.hash
	$(call run_backend,flow/views.tcl,views_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/$(DESIGN)_views.sdc)

# ============================================================================
# Checks
# ============================================================================

CLOCK_CHECK_ENV = CLOCK_CHECK_DB=$(BACKEND_DIR)/final.odb CLOCK_CHECK_SPEF=$(VIEW_DIR)/$(DESIGN)_SS.spef

check-clock: $(BACKEND_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_SS.spef
	$(call run_backend,checks/check_clock.tcl,check_clock,$(CLOCK_CHECK_ENV))

check-vt: $(BACKEND_DIR)/final.def
	$(TCLSH) checks/check_vt.tcl $(BACKEND_DIR)/final.def 2>&1 | tee $(BACKEND_DIR)/logs/check_vt.log

# Each bad input must fail its check with the message that its file names
.PHONY: check-clock-cases check-vt-cases

expected_failure = $$(sed -n 's/^. The check fails with: //p' $(1))

check-clock-cases: $(BACKEND_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_SS.spef
	@mkdir -p $(BACKEND_DIR)/logs
	for case in tests/cases/clock_*.tcl; do \
	    log=$(BACKEND_DIR)/logs/$$(basename $$case .tcl).log; \
	    if $(CLOCK_CHECK_ENV) CLOCK_CHECK_LIMITS=$$case $(PNR) -exit -no_splash checks/check_clock.tcl > $$log 2>&1; then \
	        echo "$$case passed the clock check"; exit 1; \
	    fi; \
	    grep -F "check_clock: FAIL $(call expected_failure,$$case)" $$log; \
	done

check-vt-cases:
	for case in tests/cases/vt_*.def; do \
	    if said=$$($(TCLSH) checks/check_vt.tcl $$case); then echo "$$case passed the SLVT check"; exit 1; fi; \
	    echo "$$said" | grep -F "check_vt: FAIL $(call expected_failure,$$case)"; \
	done
