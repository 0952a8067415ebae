# ============================================================================
# handoff.mk - hand-off views of grd_engine for chip integration
# ============================================================================
# Included by the Makefile after flow/backend.mk, whose layout and views it
# takes, and checks/checks.mk, whose stack check it runs.

HANDOFF_DIR     := $(BACKEND_DIR)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
STA             ?= sta

export HANDOFF_THREADS ?= 2

HANDOFF_VIEWS  := $(DESIGN).lef $(DESIGN).v \
                  $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef)
HANDOFF_COPIES := $(DESIGN).gds $(HANDOFF_VIEWS)
HANDOFF_BUILT  := $(DESIGN)_physical.v $(HANDOFF_MODES:%=$(DESIGN)_%.sdc) \
                  $(DESIGN)_pins.txt $(DESIGN)_views.txt

# A release with spare cells hands over their list as well
HANDOFF_SPARES ?=
ifneq ($(HANDOFF_SPARES),)
HANDOFF_BUILT  += $(DESIGN)_spares.txt
endif
HANDOFF_FILES  := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(HANDOFF_BUILT))

.PHONY: handoff-layout handoff-views check-handoff-stack check-handoff-sdc check-handoff-sdc-cases

# The views of the layout in BACKEND_DIR; the Makefile names the release
handoff-layout: handoff-views check-handoff-stack check-handoff-sdc check-handoff-sdc-cases
	@echo "handoff: views in $(HANDOFF_DIR), stack and constraint checks passed"

handoff-views: $(HANDOFF_FILES)

# ============================================================================
# Views the flow writes
# ============================================================================

$(HANDOFF_DIR)/$(DESIGN).gds: $(BACKEND_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Physical netlist
# ============================================================================

$(HANDOFF_DIR)/netlist.hash: $(BACKEND_DIR)/final.odb FORCE
	$(call update_hash,flow/handoff.mk flow/settings.tcl flow/handoff_netlist.tcl $(BACKEND_DIR)/final.odb)

$(HANDOFF_DIR)/$(DESIGN)_physical.v: $(HANDOFF_DIR)/netlist.hash
	$(call run_backend,flow/handoff_netlist.tcl,handoff_netlist,HANDOFF_NETLIST=$@)

# ============================================================================
# Spare cells
# ============================================================================

# A release made with spares marks those in use from the ECO's list
HANDOFF_SPARES_USED ?=

$(HANDOFF_DIR)/spares.hash: $(BACKEND_DIR)/final.odb FORCE
	$(call update_hash,flow/handoff.mk flow/spare_list.tcl $(BACKEND_DIR)/final.odb $(HANDOFF_SPARES_USED))

$(HANDOFF_DIR)/$(DESIGN)_spares.txt: $(HANDOFF_DIR)/spares.hash
	$(call run_backend,flow/spare_list.tcl,handoff_spares,SPARE_LIST_DB=$(BACKEND_DIR)/final.odb \
	    SPARE_LIST_OUT=$@ SPARE_LIST_USED=$(HANDOFF_SPARES_USED))

# ============================================================================
# Constraints by mode
# ============================================================================

# The source constraints place the port budgets by calling procedures of
# the sign-off command. Each mode is read on the routed layout and written out again, so
# that the hand-off copy needs no file beyond itself.
handoff_source_sdc = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))

.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc_%.hash)

$(HANDOFF_DIR)/sdc_%.hash: $(BACKEND_DIR)/final.odb FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/handoff.mk flow/handoff_sdc.tcl $(BACKEND_DIR)/final.odb \
	    $(HANDOFF_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.spef))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/sdc_%.hash
	$(call run_backend,flow/handoff_sdc.tcl,handoff_sdc_$*,HANDOFF_MODE=$* \
	    HANDOFF_SOURCE_SDC=$(call handoff_source_sdc,$*) HANDOFF_SDC=$@)

# ============================================================================
# Pin map and view figures
# ============================================================================

HANDOFF_REPORT_INPUTS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).lef $(DESIGN).gds \
                         $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef))

$(HANDOFF_DIR)/$(DESIGN)_pins.txt $(HANDOFF_DIR)/$(DESIGN)_views.txt &: $(HANDOFF_REPORT_INPUTS) $(MACRO_LEF_FILES) flow/handoff_report.py
	$(PYTHON_EXE) flow/handoff_report.py --top $(DESIGN) \
	    --lef $(HANDOFF_DIR)/$(DESIGN).lef --gds $(HANDOFF_DIR)/$(DESIGN).gds --macro-lef $(MACRO_LEF_FILES) \
	    --lib $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) \
	    --spef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
	    --pins $(HANDOFF_DIR)/$(DESIGN)_pins.txt --summary $(HANDOFF_DIR)/$(DESIGN)_views.txt

# ============================================================================
# Checks
# ============================================================================

check-handoff-stack: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	$(MAKE) check-stack STACK_GDS=$(HANDOFF_DIR)/$(DESIGN).gds STACK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef

# Each mode at each corner, in a plain timing session with the logical
# netlist and no file of the sign-off command
SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

sdc_check_env = SDC_CHECK_SDC=$(1) SDC_CHECK_CORNER=$(2) \
                SDC_CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v SDC_CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef

check-handoff-sdc: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc) $(HANDOFF_DIR)/$(DESIGN).v \
                   $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
	@mkdir -p $(BACKEND_DIR)/logs
	for check in $(SDC_CHECKS); do \
	    mode=$${check%_*}; corner=$${check#*_}; \
	    $(call sdc_check_env,$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc,$$corner) \
	        $(STA) -no_splash -exit checks/check_sdc.tcl > $(BACKEND_DIR)/logs/check_sdc_$$check.log 2>&1 \
	        || { grep '^check_sdc:' $(BACKEND_DIR)/logs/check_sdc_$$check.log; exit 1; }; \
	    grep -E '^check_sdc: (PASS|note)' $(BACKEND_DIR)/logs/check_sdc_$$check.log; \
	done

# Each bad input must fail the check with the message that its file names.
# They are read at FF, where a driving cell tied to the slow library is lost.
check-handoff-sdc-cases: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_FF.spef
	@mkdir -p $(BACKEND_DIR)/logs
	test -n "$(wildcard tests/cases/handoff_sdc_*.sdc)" || { echo "no bad constraints in tests/cases"; exit 1; }
	for case in tests/cases/handoff_sdc_*.sdc; do \
	    log=$(BACKEND_DIR)/logs/$$(basename $$case .sdc).log; \
	    expected="$(call expected_failure,$$case)"; \
	    test -n "$$expected" || { echo "$$case names no expected failure"; exit 1; }; \
	    if $(call sdc_check_env,$$case,FF) $(STA) -no_splash -exit checks/check_sdc.tcl > $$log 2>&1; then \
	        echo "$$case passed the constraint check"; exit 1; \
	    fi; \
	    grep '^check_sdc: FAIL' $$log | grep -F "$$expected" \
	        || { echo "$$case failed, but not with: $$expected"; tail -5 $$log; exit 1; }; \
	done
