# ============================================================================
# Makefile - build, checks and hand-off views of grd_engine
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ============================================================================
# Design
# ============================================================================

DESIGN    := grd_engine
LANES     ?= 8
RTL_FILES := rtl/grd_pkg.sv $(filter-out rtl/grd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  := constraints/grd_engine_func.sdc
SDC_SHIFT := constraints/grd_engine_shift.sdc

$(if $(filter $(LANES),2 4 8),,$(error LANES must be 2, 4 or 8, not $(LANES)))

# ============================================================================
# Build folders
# ============================================================================

# build/ is a link into a cache on the team's machines and a plain folder elsewhere
BUILD     := build
$(shell mkdir -p $(BUILD))
BUILD_DIR := $(realpath $(BUILD))
$(if $(BUILD_DIR),,$(error $(BUILD) is neither a folder nor a link to one))

SYNTH_DIR   := $(BUILD)/synth
EQUIV_DIR   := $(BUILD)/equivalence
EQUIV_RUN   := $(BUILD_DIR)/equivalence/run

# ============================================================================
# Kit
# ============================================================================

-include tech/tech.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      ?= $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      ?= $(PLATFORM_DIR)/lef

# Slow corner (SS, 0.63 V, 100 C) in each threshold that synthesis may use
SYNTH_VT ?= LVT SLVT
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIB_FILES ?= $(foreach vt,$(SYNTH_VT),$(call slow_libs,$(vt)))

MACROS          := fakeregfile_128x64 fakeram7_64x28 fakeregfile_32x46
MACRO_LIB_FILES ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEF_FILES ?= $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

SYNTH_LEF_FILES ?= $(LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(MACRO_LEF_FILES)

# Cells that synthesis and repair may not use: the kit's bars against
# congestion, scan flops and clock gates (placed by the scan stage and the
# RTL), flops with no scan twin (DFFHQx4 and DFFLQx4 give Q where the scan
# flops give QN, DFFASRHQN has asynchronous controls) and latches
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# ============================================================================
# Content hashes
# ============================================================================

# A stage's hash file holds the sha256 of its input files and settings and is
# rewritten only when that changes, so a stage reruns on new content and
# never on a new date alone. Each call writes its own temporary file, since
# two makes side by side may check one hash at once.
define update_hash
	@mkdir -p $(@D)
	@new=$$(mktemp $@.new.XXXXXX); { echo "$(2)"; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Tools and stages
# ============================================================================

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include checks/checks.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/spares.mk
-include flow/trial.mk
-include flow/dropped.mk
-include flow/compact.mk
-include flow/masked.mk
-include flow/lp.mk
-include checks/scan.mk
-include checks/spares.mk
-include tb/tb.mk
-include tb/idle_wake/idle_wake.mk
-include flow/power.mk
-include flow/rails.mk

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) /opt/signoff/sdc.tcl \
                $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_LEF_FILES) $(SYNTH_TOOL_FILES)

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call update_hash,$(SYNTH_INPUTS),lanes=$(LANES) aim=$(SYNTH_AIM) dont_use=$(DONT_USE_CELLS))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.hash
	$(SYNTHESIZE)

# ============================================================================
# Equivalence
# ============================================================================

# Any netlist of the design, by default the synthesized one; the hints of
# synthesis guide the proof of later netlists too
NETLIST        ?= $(SYNTH_DIR)/$(DESIGN).v
EQUIV_INPUTS := $(NETLIST) $(SYNTH_DIR)/$(DESIGN).v $(RTL_FILES) \
                $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(EQUIV_TOOL_FILES)

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/proved

$(EQUIV_DIR)/inputs.hash: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call update_hash,$(EQUIV_INPUTS),lanes=$(LANES) netlist=$(NETLIST))

$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.hash
	rm -f $@
	$(PROVE_EQUIVALENCE)
	echo "$(NETLIST)" > $@

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ECO_CONFIG     := signoff/$(DESIGN)_drop_clear.toml
GRADE_CONFIG   := signoff/$(DESIGN)_1200.toml
CI_THREADS     ?= 8

# The bench and its coverage and mutants on the RTL of every release, the
# bad inputs of the testbench's own checks and of the patched copies, and
# release 3.1's idle and wake bench and one-plane run with their bad inputs
# run in five streams.
# The layouts run in a sixth: every release's flow through global placement
# (which fails on an unconstrained endpoint, an unmatched constraint, an
# illegal macro or a loose supply pin), the placed netlist proved equal to
# the RTL, the constraints and taps of the placed design, and the project's
# own floorplan, scan, stack and spare checks with their bad inputs.
# Release 2.2's RTL and bench are release 3.0's, so they run once. The
# metal-only ECOs of releases 1.1, 2.2 and 3.2 need a routed base, so they
# run in make signoff alone.
#
# The bench streams start with a sign-off run, and one make places the
# layouts of several releases at once, so that no two makes check the same
# stage and source hashes as they start.
.PHONY: ci ci-bench-1 ci-bench-2 ci-bench-3 ci-bench-4 ci-bench-5 ci-layouts
ci: tech
	$(MAKE) -j 1 eco-sources grade-sources dropped-sources compact-sources masked-sources lp-sources
	$(MAKE) -j 6 --no-print-directory ci-bench-1 ci-bench-2 ci-bench-3 ci-bench-4 ci-bench-5 ci-layouts

# Release 1.0
ci-bench-1:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff_ci
	$(MAKE) -j 1 check-bench-cases

# Release 2.0
ci-bench-2:
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff_ci_1200
	$(MAKE) -j 1 grade-sources grade-check-bench-cases

# Releases 1.1 and 2.2
ci-bench-3:
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff_ci_eco
	$(MAKE) -j 1 eco-sources check-eco-patch-cases dropped-sources check-dropped-patch-cases
	$(SIGNOFF) run $(DROP_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff_ci_dropped

# Release 3.1, with the five models of the idle and wake bench built side by
# side, then the one-plane run and its bad inputs, which share its bench
ci-bench-4:
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff_ci_lp
	$(MAKE) -j 5 --output-sync=target idle-wake check-idle-wake-cases lp-bench-one-plane
	$(MAKE) -j 1 check-lp-one-plane-cases

# Release 3.2
ci-bench-5:
	$(SIGNOFF) run $(MASK_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(BUILD)/signoff_ci_masked
	$(MAKE) -j 1 check-masked-patch-cases

# Release 3.1 takes its macro places and pins from release 3.0's base, since
# make ci routes no layout
CI_LP = LP_MACRO_DEF=$(COMPACT_BASE)/grid.def LP_PINS_DEF=$(COMPACT_BASE)/grid.def

# Releases 1.0 and 2.0 are placed and release 3.0's base is built first.
# Then one make runs the steps of every release, and places releases 2.1,
# 3.0 and 3.1 from their bases before theirs.
CI_RELEASES := ci-layout-1.0 ci-layout-2.0 ci-layout-2.1 ci-layout-3.0 ci-layout-3.1

.PHONY: $(CI_RELEASES)
ci-layouts:
	$(MAKE) -j 3 compact-base place grade-place
	$(MAKE) -j 5 --no-print-directory $(CI_RELEASES) $(CI_LP)

ci-layout-1.0:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def -j $(CI_THREADS) --out $(BUILD)/signoff_early
	$(MAKE) -j 1 equivalence NETLIST=$(BUILD)/flow/placed.v
	$(MAKE) -j 1 check-floorplan check-scan check-stack-selftest

ci-layout-2.0:
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_DIR)/flow/placed.def -j $(CI_THREADS) --out $(BUILD)/signoff_early_1200
	$(MAKE) -j 1 grade-equivalence NETLIST=$(GRADE_DIR)/flow/placed.v
	$(MAKE) -j 1 grade-check-floorplan grade-check-scan

# The spares start from release 2.0's global placement
ci-layout-2.1: spare-place
	$(SIGNOFF) run $(SPARE_CONFIG) --early $(SPARE_DIR)/flow/placed.def -j $(CI_THREADS) --out $(BUILD)/signoff_early_spares
	$(MAKE) -j 1 $(SPARE_CI_CHECKS) SPARE_CHECK_STAGES=placed

ci-layout-3.0: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/placed.def -j $(CI_THREADS) --out $(BUILD)/signoff_early_compact
	$(MAKE) -j 1 compact-equivalence NETLIST=$(COMPACT_FLOW)/placed.v
	$(MAKE) -j 1 $(COMPACT_CI_CHECKS) SPARE_CHECK_STAGES=placed

ci-layout-3.1: lp-place
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_FLOW)/placed.def -j $(CI_THREADS) --out $(BUILD)/signoff_early_lp
	$(MAKE) -j 1 lp-equivalence NETLIST=$(LP_FLOW)/placed.v $(CI_LP)
	$(MAKE) -j 1 $(LP_CI_CHECKS) lp-check-pins check-clock-sinks-cases check-rail-ends-cases SPARE_CHECK_STAGES=placed \
	    $(CI_LP)

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_THREADS ?= 8

# The feed points are committed for the sign-off configuration and must equal
# the ones that the routed layout gives
SOURCES_COMMITTED ?= signoff/grd_engine_sources.toml
SOURCES_BUILT      = $(BACKEND_DIR)/$(notdir $(SOURCES_COMMITTED))

.PHONY: check-sources
check-sources: $(BACKEND_DIR)/final.def
	tclsh flow/power_sources.tcl $< $(SOURCES_BUILT)
	diff -u $(SOURCES_COMMITTED) $(SOURCES_BUILT)

.PHONY: check-stack-views check-scan-routed
check-stack-views: finish
	$(MAKE) check-stack STACK_GDS=$(BACKEND_DIR)/$(DESIGN).gds STACK_LEF=$(VIEW_DIR)/$(DESIGN).lef

check-scan-routed: finish
	$(MAKE) check-scan SCAN_NETLIST=$(VIEW_DIR)/$(DESIGN).v SCAN_DIR=$(BACKEND_DIR)/scan

# Hand-off views of each release from its own layout; make handoff gives the
# newest release, 3.2
.PHONY: handoff handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-2.2 handoff-3.0 handoff-3.1 handoff-3.2
handoff: handoff-3.2

handoff-3.2: masked-handoff-layout

handoff-3.1: lp-handoff-layout

handoff-3.0: compact-handoff-layout

handoff-2.2: dropped-handoff-layout

handoff-2.1: spare-handoff-layout

handoff-2.0: grade-handoff-layout

handoff-1.1: eco-layout
	$(ECO_LAYOUT) handoff-layout

handoff-1.0: finish views
	$(MAKE) handoff-layout

# Every level from the checkout to GDS and the hand-off views, for every
# release, the sign-off command on each, and the project's own checks on
# each layout. Each step runs even when an earlier one failed, and the
# target fails if any did, unless tb/pending lists it as open.
SIGNOFF_OWN_CHECKS := check-sources check-floorplan check-clock check-vt check-stack-views handoff-1.0 \
                      check-scan-routed check-scan-selftest bench-four-state bench-lanes bench-table-check
ECO_OWN_CHECKS     := check-sources check-clock check-vt check-stack-views handoff-layout check-scan-routed
GRADE_OWN_CHECKS   := grade-check-sources grade-check-floorplan grade-check-clock grade-check-vt \
                      grade-check-stack-views handoff-2.0 grade-check-scan-routed grade-bench-four-state
# Reports on the routed layouts of releases 3.0 and 3.1, with their bad inputs
REPORT_STEPS       := power-groups check-power-groups-cases rail-channels check-rail-channels-cases
SPARE_OWN_CHECKS   := spare-check-sources spare-check-floorplan spare-check-clock spare-check-vt \
                      spare-check-stack-views handoff-2.1 spare-check-scan-routed $(SPARE_CHECKS)

# Failed and open steps, one name a line
SIGNOFF_STEPS := $(BUILD)/signoff_steps

# Runs a command as one step: its name, then the command
signoff_step = $(2) || echo $(1) >> $(SIGNOFF_STEPS)/failed

# A check that tb/pending lists is open when it fails
pending_step = $(2) || { if grep -q "^$(1) " tb/pending; then echo $(1) >> $(SIGNOFF_STEPS)/open; \
                         else echo $(1) >> $(SIGNOFF_STEPS)/failed; fi; }

# The patched copies and release 1.0's floorplan, whose pins the later
# releases take, come first. The layouts of releases 1.0 to 3.0 then run in
# two streams of eight threads, each release after the one that it starts
# from. Three streams follow: the sign-off runs one at a time, the own
# checks of releases 1.0 to 3.0, and release 3.1's layout with its own
# checks and the reports. Release 3.1's sign-off run waits for its layout.
.PHONY: signoff signoff-layouts-1 signoff-layouts-2 signoff-runs signoff-checks signoff-lp
signoff:
	$(MAKE) -j 1 tech eco-sources grade-sources dropped-sources compact-sources masked-sources lp-sources
	$(MAKE) -j 1 $(GRADE_PIN_DEF)
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) -j 2 --no-print-directory signoff-layouts-1 signoff-layouts-2
	$(MAKE) -j 3 --no-print-directory signoff-runs signoff-checks signoff-lp
	@if [ -s $(SIGNOFF_STEPS)/failed ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_STEPS)/failed); exit 1; fi
	@if [ -s $(SIGNOFF_STEPS)/open ]; then \
	    echo "make signoff: every other step passed; open in tb/pending:" $$(cat $(SIGNOFF_STEPS)/open); exit 0; fi
	@echo "make signoff: every step passed"

signoff-layouts-1:
	$(MAKE) -j 1 finish views
	$(MAKE) -j 1 eco-synth eco-layout
	$(MAKE) -j 1 compact-layout
	$(MAKE) -j 1 masked-synth masked-layout

signoff-layouts-2:
	$(MAKE) -j 1 grade-layout
	$(MAKE) -j 1 spare-layout
	$(MAKE) -j 1 dropped-synth dropped-layout

signoff-runs:
	@$(call signoff_step,sign-off,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record)
	@$(call signoff_step,eco-sign-off,$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --record)
	@$(call signoff_step,grade-sign-off,$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) --record \
	    | tee $(GRADE_DIR)/signoff.log)
	@if grep -q '^SIGNOFF OPEN' $(GRADE_DIR)/signoff.log; then echo grade-sign-off >> $(SIGNOFF_STEPS)/open; fi
	@$(call signoff_step,spare-sign-off,$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) --record)
	@$(call signoff_step,dropped-sign-off,$(SIGNOFF) run $(DROP_CONFIG) -j $(SIGNOFF_THREADS) --record)
	@$(call signoff_step,compact-sign-off,$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_THREADS) --record)
	@$(call signoff_step,masked-sign-off,$(SIGNOFF) run $(MASK_CONFIG) -j $(SIGNOFF_THREADS) --record)
	@while [ ! -e $(SIGNOFF_STEPS)/lp-layout.done ]; do sleep 30; done
	@$(call signoff_step,lp-sign-off,$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_THREADS) --record)

signoff-checks:
	@for check in $(SIGNOFF_OWN_CHECKS); do \
	    $(call signoff_step,$$check,$(MAKE) $$check); \
	done
	@for check in $(ECO_OWN_CHECKS); do \
	    $(call signoff_step,eco-$$check,$(ECO_LAYOUT) $$check); \
	done
	@$(call signoff_step,eco-bench-four-state,$(MAKE) eco-bench-four-state)
	@$(call signoff_step,eco-images,$(MAKE) eco-images)
	@for check in $(GRADE_OWN_CHECKS); do \
	    $(call pending_step,$$check,$(MAKE) $$check); \
	done
	@for check in $(SPARE_OWN_CHECKS) $(DROP_OWN_CHECKS) $(COMPACT_OWN_CHECKS) $(MASK_OWN_CHECKS); do \
	    $(call signoff_step,$$check,$(MAKE) $$check); \
	done

# The marker lets release 3.1's sign-off run start, whether or not the
# layout passed
signoff-lp:
	@$(call signoff_step,lp-layout,$(MAKE) -j 1 lp-layout)
	@touch $(SIGNOFF_STEPS)/lp-layout.done
	@for check in $(LP_OWN_CHECKS) $(REPORT_STEPS); do \
	    $(call signoff_step,$$check,$(MAKE) $$check); \
	done

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)/*
