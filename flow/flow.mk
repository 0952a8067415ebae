# ============================================================================
# flow.mk - floorplan, power grid, scan and placement of grd_engine
# ============================================================================
# Included by the Makefile, which gives DESIGN, BUILD, SYNTH_DIR, SDC_FUNC,
# PLATFORM_DIR, LIB_DIR, LEF_DIR, the macro files, tech.mk and update_hash.

# PNR, the layout tool, comes from tools/tools.mk
OPENROAD ?= openroad

FLOW_DIR     := $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v

# Technology views of the seven-layer stack, derived by tech/tech.mk
FLOW_TECH_DIR ?= $(TECH_DIR)

FLOW_TECH_FILES := $(FLOW_TECH_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_TECH_DIR)/setRC.tcl
FLOW_KIT_FILES  := $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach vt,LVT SLVT RVT,$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                   $(MACRO_LEF_FILES) $(MACRO_LIB_FILES)
FLOW_COMMON     := flow/flow.mk flow/settings.tcl flow/settings_1200.tcl flow/settings_compact.tcl flow/libraries.tcl $(FLOW_TECH_FILES) $(FLOW_KIT_FILES)

export FLOW_BUILD    = $(FLOW_DIR)
export FLOW_NETLIST
export PLATFORM_DIR
export TECH_LEF      = $(FLOW_TECH_DIR)/lef/asap7_tech_1x_201209.lef
export SET_RC_TCL    = $(FLOW_TECH_DIR)/setRC.tcl
export MACRO_LIB_DIR = $(LIB_DIR)
export SDC_FUNC
export FLOW_GRADE
export PIN_SOURCE_DEF

# Runs one stage script with its log. A constraint that names nothing only
# warns, so such a warning fails the stage.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(PNR) -exit -no_splash $(1) 2>&1 | tee $(FLOW_DIR)/logs/$(2).log
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(FLOW_DIR)/logs/$(2).log
endef

# ============================================================================
# Stages
# ============================================================================

.PHONY: floorplan place

floorplan: $(FLOW_DIR)/scan.odb

place: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/reports/placed_summary.txt $(FLOW_DIR)/placed.png

# Die, rows, macros, taps and pins
$(FLOW_DIR)/floorplan.hash: $(FLOW_COMMON) $(FLOW_NETLIST) $(SDC_FUNC) FORCE
	$(call update_hash,$(FLOW_COMMON) flow/floorplan.tcl $(FLOW_NETLIST) $(SDC_FUNC) /opt/signoff/sdc.tcl $(PIN_SOURCE_DEF))

$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def &: $(FLOW_DIR)/floorplan.hash
	$(call run_stage,flow/floorplan.tcl,floorplan)

# Power grid
$(FLOW_DIR)/grid.hash: $(FLOW_DIR)/floorplan.odb FORCE
	$(call update_hash,$(FLOW_COMMON) flow/power_grid.tcl $(FLOW_DIR)/floorplan.odb)

$(FLOW_DIR)/grid.odb $(FLOW_DIR)/grid.def &: $(FLOW_DIR)/grid.hash
	$(call run_stage,flow/power_grid.tcl,grid)

# Scan flops in place of the flops
$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/grid.odb FORCE
	$(call update_hash,$(FLOW_COMMON) flow/scan_insert.tcl $(FLOW_DIR)/grid.odb)

$(FLOW_DIR)/scan.odb $(FLOW_DIR)/scan.def &: $(FLOW_DIR)/scan.hash
	$(call run_stage,flow/scan_insert.tcl,scan)

# Spare cells on the globally placed database of a base release
SPARE_START ?=
export SPARE_START

.PHONY: spares
spares: $(FLOW_DIR)/spares.odb

$(FLOW_DIR)/spares.hash: $(SPARE_START) FORCE
	$(call update_hash,$(FLOW_COMMON) flow/spares.tcl flow/settings_spares.tcl $(SPARE_START))

$(FLOW_DIR)/spares.odb $(FLOW_DIR)/spares.def $(FLOW_DIR)/reports/spares.tsv $(FLOW_DIR)/reports/spare_clusters.tsv &: \
        $(FLOW_DIR)/spares.hash
	$(call run_stage,flow/spares.tcl,spares)

# Global placement, stitched chains, repair and legal placement. A release
# with spare cells starts from its spare stage, after global placement, and
# its base may stop there.
PLACE_START       ?=
PLACE_GLOBAL_ONLY ?=
PLACE_INPUT  := $(if $(PLACE_START),$(PLACE_START),$(FLOW_DIR)/scan.odb)
PLACE_GLOBAL := $(if $(PLACE_START)$(PLACE_GLOBAL_ONLY),,$(FLOW_DIR)/gplaced.odb)
export PLACE_START PLACE_GLOBAL_ONLY

$(FLOW_DIR)/place.hash: $(PLACE_INPUT) FORCE
	$(call update_hash,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(PLACE_INPUT) $(SDC_FUNC))

ifeq ($(PLACE_GLOBAL_ONLY),)
$(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v $(PLACE_GLOBAL) &: $(FLOW_DIR)/place.hash
	$(call run_stage,flow/place.tcl,place)
else
$(FLOW_DIR)/gplaced.odb: $(FLOW_DIR)/place.hash
	$(call run_stage,flow/place.tcl,gplace)
endif

$(FLOW_DIR)/report.hash: $(FLOW_DIR)/placed.odb FORCE
	$(call update_hash,$(FLOW_COMMON) flow/report_placed.tcl checks/spare_rule.tcl $(FLOW_DIR)/placed.odb $(SDC_FUNC))

$(FLOW_DIR)/reports/placed_summary.txt: $(FLOW_DIR)/report.hash
	$(call run_stage,flow/report_placed.tcl,report_placed)

# OpenROAD draws the picture, from the DEF
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/placed_image.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/placed_image.tcl 2>&1 \
	    | tee $(FLOW_DIR)/logs/placed_image.log

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# The layout before placement, which a release with spares takes from its base
FLOORPLAN_START_DEF ?= $(FLOW_DIR)/scan.def
CHECK_OUTLINE       ?=
CHECK_FLOORPLAN_ENV  = CHECK_START_DEF=$(FLOORPLAN_START_DEF) CHECK_OUTLINE=$(CHECK_OUTLINE)

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: check-floorplan-cases $(FLOW_DIR)/placed.def $(FLOORPLAN_START_DEF)
	$(CHECK_FLOORPLAN_ENV) CHECK_DEF=$(FLOW_DIR)/placed.def \
	    $(PNR) -exit -no_splash checks/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# Each bad layout must fail the check on the item that its generator broke
# Cases named for an outline run only on a layout of that outline
FLOORPLAN_CASES ?= $(filter-out floorplan_compact_%,$(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl))))

check-floorplan-cases: $(FLOW_DIR)/placed.def $(FLOORPLAN_START_DEF)
	@mkdir -p $(FLOW_DIR)/cases
	test -n "$(FLOORPLAN_CASES)" || { echo "no bad floorplan cases in tests/cases"; exit 1; }
	for case in $(FLOORPLAN_CASES); do \
	    expected=$$(sed -n 's/^# Expected miss: //p' tests/cases/$$case.tcl); \
	    test -n "$$expected" || { echo "$$case: no expected miss"; exit 1; }; \
	    CASE_IN=$(FLOW_DIR)/placed.def CASE_OUT=$(FLOW_DIR)/cases/$$case.def \
	        $(PNR) -exit -no_splash tests/cases/$$case.tcl > $(FLOW_DIR)/cases/$$case.make.log 2>&1 \
	        || { echo "$$case: the generator failed"; exit 1; }; \
	    if $(CHECK_FLOORPLAN_ENV) CHECK_DEF=$(FLOW_DIR)/cases/$$case.def \
	        $(PNR) -exit -no_splash checks/check_floorplan.tcl > $(FLOW_DIR)/cases/$$case.log 2>&1; then \
	        echo "$$case: the check passed a bad layout"; exit 1; \
	    fi; \
	    grep -q "^MISS $$expected:" $(FLOW_DIR)/cases/$$case.log \
	        || { echo "$$case: the check failed, but not on $$expected"; exit 1; }; \
	    echo "$$case: fails on $$expected, as it must"; \
	done

# ============================================================================
# Trial before routing
# ============================================================================

# Global route on the placed database, its timing and the usage of every
# GCell, drawn with the slab band outlined
.PHONY: trial-route
trial-route: $(FLOW_DIR)/reports/trial_summary.txt $(FLOW_DIR)/trial_congestion.png

$(FLOW_DIR)/trial.hash: $(FLOW_DIR)/placed.odb FORCE
	$(call update_hash,$(FLOW_COMMON) flow/trial_route.tcl flow/global_route_setup.tcl $(FLOW_DIR)/placed.odb $(SDC_FUNC))

$(FLOW_DIR)/reports/trial_summary.txt: $(FLOW_DIR)/trial.hash
	$(call run_stage,flow/trial_route.tcl,trial_route)
	grep -E 'GRT-9038\] Overflow: |GRT-9010|GRT-9011|^Total ' $(FLOW_DIR)/logs/trial_route.log | tail -4 | tee -a $@

$(FLOW_DIR)/trial_congestion.png: $(FLOW_DIR)/reports/trial_summary.txt $(FLOW_DIR)/placed.def \
                                  flow/trial_congestion.tcl flow/congestion_map.py
	QT_QPA_PLATFORM=offscreen CONGESTION_CSV=$(FLOW_DIR)/reports/trial_congestion.csv \
	    $(OPENROAD) -gui -exit -no_splash flow/trial_congestion.tcl 2>&1 | tee $(FLOW_DIR)/logs/trial_congestion.log
	$(PYTHON_EXE) flow/congestion_map.py --csv $(FLOW_DIR)/reports/trial_congestion.csv \
	    --band $$(sed -n 's/^slab band (um) *//p' $<) --out $(@:.png=.ppm) \
	    | tee $(FLOW_DIR)/reports/trial_congestion.txt
	convert $(@:.png=.ppm) $@

# Static IR drop of the placed database, fed at the M7 strap ends, with each
# layer group's share. The cells' power is scaled so that, with the macros at
# the specification's figures and the clock drivers at their clock's
# activity, the block draws the workload's power of the grade's sign-off.
# The power is found with the Liberty views and solved in a second run
# without them, since the solver would add their power to the power set.
TRIAL_IR_POWER_MW ?= 47.05
TRIAL_IR_MACRO_MW ?= fakeregfile_128x64 1.8 fakeram7_64x28 0.6 fakeregfile_32x46 0.6
TRIAL_IR_LIBS      = $(foreach vt,LVT SLVT RVT,$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                     $(DERIVED_MACRO_LIBS)

.PHONY: trial-ir
trial-ir: $(FLOW_DIR)/reports/trial_ir.txt

TRIAL_IR_LEFS  = $(TECH_LEF) $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)
TRIAL_IR_POWER = $(FLOW_DIR)/reports/trial_ir.power.tsv

$(FLOW_DIR)/reports/trial_ir.txt: $(FLOW_DIR)/placed.def flow/trial_ir.tcl $(SDC_FUNC) $(DERIVED_MACRO_LIBS)
	@mkdir -p $(FLOW_DIR)/logs
	IR_PHASE=power IR_DEF=$< IR_LEFS="$(TRIAL_IR_LEFS)" IR_POWER_FILE=$(TRIAL_IR_POWER) \
	    IR_LIBS="$(TRIAL_IR_LIBS)" IR_SDC=$(SDC_FUNC) IR_RC=$(SET_RC_TCL) IR_MACRO_MW="$(TRIAL_IR_MACRO_MW)" \
	    IR_POWER_MW=$(TRIAL_IR_POWER_MW) IR_THREADS=4 \
	    $(OPENROAD) -exit -no_splash flow/trial_ir.tcl 2>&1 | tee $(FLOW_DIR)/logs/trial_ir_power.log
	IR_PHASE=solve IR_DEF=$< IR_LEFS="$(TRIAL_IR_LEFS)" IR_POWER_FILE=$(TRIAL_IR_POWER) IR_OUT=$@ \
	    IR_VOLTS=0.63 IR_THREADS=4 \
	    $(OPENROAD) -exit -no_splash flow/trial_ir.tcl 2>&1 | tee $(FLOW_DIR)/logs/trial_ir.log

# Each bad power file must stop the solve with the message that its file
# names. The solve reads the power file before the layout, so the small
# layout of the rail case stands in for a placed one.
.PHONY: check-trial-ir-cases
check-trial-ir-cases: flow/trial_ir.tcl
	@mkdir -p $(FLOW_DIR)/cases
	@for case in tests/cases/trial_ir_*.tsv; do \
	    name=$$(basename $$case .tsv); \
	    expected=$$(sed -n 's/^. The check fails with: //p' $$case); \
	    test -n "$$expected" || { echo "$$name: FAIL the case names no expected failure"; exit 1; }; \
	    if IR_PHASE=solve IR_DEF=tests/cases/rails_no_stacks.def IR_LEFS="$(TECH_LEF)" IR_POWER_FILE=$$case \
	        IR_OUT=$(FLOW_DIR)/cases/$$name.txt IR_VOLTS=0.63 IR_THREADS=1 \
	        $(OPENROAD) -exit -no_splash flow/trial_ir.tcl > $(FLOW_DIR)/cases/$$name.log 2>&1; then \
	        echo "$$name: FAIL the trial passed a bad power file"; exit 1; \
	    fi; \
	    grep -F "trial_ir: $$case $$expected" $(FLOW_DIR)/cases/$$name.log \
	        || { cat $(FLOW_DIR)/cases/$$name.log; echo "$$name: FAIL the trial stopped, but not on '$$expected'"; exit 1; }; \
	    echo "$$name: fails on '$$expected', as it must"; \
	done
