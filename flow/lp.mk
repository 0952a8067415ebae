# ============================================================================
# lp.mk - release 3.1, power recovery on the smaller outline
# ============================================================================
# Included by the Makefile after compact.mk and masked.mk. Release 3.1 takes
# release 3.0's settings and floorplan, and release 3.2's sources: release
# 2.2's with the ring's copy of the clk-domain state read as zero in a clk
# reset, and the bench that reads STATUS at that edge.

LP_DIR     := $(BUILD)/g1200lp
LP_DESIGN  := $(LP_DIR)/design.json
LP_CONFIG  := signoff/$(DESIGN)_1200_lp.toml
LP_BASE    := $(LP_DIR)/base
LP_FLOW    := $(LP_DIR)/flow
LP_OWN     := rtl/lp
LP_GATE    := $(LP_OWN)/grd_engine_gate.sv

# A stage repeats exactly only at one thread count, so the layout of the
# records is built at 8, as every other release's
LP_THREADS ?= 8

# The macros stand where release 3.0's final layout has them
# Release 3.0's final DEF gives the macro places and pins; make ci, which
# routes no layout, gives release 3.0's grid DEF, whose macros and pins are
# the same
LP_MACRO_DEF ?= $(COMPACT_DIR)/backend/final.def
LP_PINS_DEF  ?= $(COMPACT_DIR)/backend/final.def

export LP_THREADS LP_MACRO_DEF

# Release 3.2's sources, each unit of 3.1's own in place of its file of the
# same name, and the engine gate ahead of the top
LP_RTL_FILES := $(patsubst $(LP_OWN)/grd_engine.sv,$(LP_GATE) $(LP_OWN)/grd_engine.sv, \
                    $(foreach file,$(MASK_RTL_FILES),$(if $(and $(filter rtl/%,$(file)), \
                        $(wildcard $(LP_OWN)/$(notdir $(file)))),$(LP_OWN)/$(notdir $(file)),$(file))))

# ============================================================================
# Sources
# ============================================================================

.PHONY: lp-sources
lp-sources: $(LP_DESIGN)

# The copy's own hash takes its patches, so a deliberate fault of release
# 3.2's (MASK_FAULT) makes the design file again
$(LP_DIR)/sources.hash: $(MASK_DESIGN) FORCE
	$(call update_hash,$(MASK_DESIGN) $(MASK_SRC).hash flow/lp_design.py $(LP_RTL_FILES),files=$(LP_RTL_FILES))

$(LP_DESIGN): $(LP_DIR)/sources.hash
	$(PYTHON_EXE) flow/lp_design.py --design $(MASK_DESIGN) --own $(LP_OWN) \
	    --insert $(LP_GATE) $(LP_OWN)/grd_engine.sv --out $@

# ============================================================================
# Stages
# ============================================================================

# Release 3.0's synthesis settings and aim, floorplan settings, macro places
# and pins, and 3.1's own settings on top. The stage hashes take
# settings_lp.tcl, the grid's rail ends and 3.0's final DEF as well.
LP_FLOW_COMMON    := $(FLOW_COMMON) flow/settings_lp.tcl flow/rail_ends.tcl $(LP_MACRO_DEF)
LP_BACKEND_COMMON := $(filter-out $(SDC_FUNC),$(BACKEND_COMMON)) $(GRADE_SDC_FUNC) \
                     flow/settings_compact.tcl flow/settings_lp.tcl

LP_COMMON = SYNTH_DIR=$(LP_DIR)/synth FLOW_NETLIST=$(LP_DIR)/synth/$(DESIGN).v \
    RTL_FILES="$(LP_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) SYNTH_AIM=$(GRADE_SYNTH_AIM) \
    FLOW_GRADE=lp PIN_SOURCE_DEF=$(GRADE_PIN_DEF) CHECK_OUTLINE=compact \
    SOURCES_COMMITTED=signoff/$(DESIGN)_compact_sources.toml \
    FLOW_COMMON="$(LP_FLOW_COMMON)" BACKEND_COMMON="$(LP_BACKEND_COMMON)"

# The base runs through global placement and stitching
LP_BASE_MAKE = $(MAKE) --no-print-directory $(LP_COMMON) \
    FLOW_DIR=$(LP_BASE) BACKEND_DIR=$(LP_DIR)/backend PLACE_GLOBAL_ONLY=1

# The release adds 3.0's spare mix to that and runs every later stage. The
# first of the eight gates of the skid register stands for its one gate in
# the spare distance check.
LP_MAKE = $(MAKE) --no-print-directory $(LP_COMMON) \
    FLOW_DIR=$(LP_FLOW) BACKEND_DIR=$(LP_DIR)/backend \
    EQUIV_DIR=$(LP_DIR)/equivalence EQUIV_RUN=$(BUILD_DIR)/g1200lp/equivalence/run \
    SCAN_DIR=$(LP_DIR)/scan SCAN_NETLIST=$(LP_FLOW)/placed.v \
    SCAN_REPORT=$(LP_BASE)/reports/scan_chains.txt \
    FLOORPLAN_START_DEF=$(LP_BASE)/scan.def \
    FLOORPLAN_CASES="$(basename $(notdir $(wildcard tests/cases/floorplan_*.tcl)))" \
    SPARE_START=$(LP_BASE)/gplaced.odb PLACE_START=$(LP_FLOW)/spares.odb HANDOFF_SPARES=1 \
    FINISH_START=$(LP_DIR)/backend/leakage.odb \
    'SPARE_CHECK_RETIRE_GATE=u_retire.g_part\[0\].u_skid_gate.u_icg'

.PHONY: lp-synth lp-base lp-layout
lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth

lp-base: $(LP_DESIGN) $(GRADE_PIN_DEF)
	$(LP_BASE_MAKE) $(LP_BASE)/gplaced.odb

lp-layout: lp-base
	$(LP_MAKE) finish views

LP_TARGETS := spares place trial-route trial-ir equivalence cts route leakage finish views \
              check-floorplan check-clock check-vt check-scan check-sources check-stack-views \
              check-scan-routed handoff-layout \
              check-spares check-spares-distance check-spares-area check-spares-cases

.PHONY: $(addprefix lp-,$(LP_TARGETS))
$(addprefix lp-,$(LP_TARGETS)): lp-%: lp-base
	$(LP_MAKE) $*

# ============================================================================
# Pins
# ============================================================================

# The signal pins of the floorplan and every pin of the grid, whose M7
# straps give the supply pins, against release 3.0's final DEF
LP_PINS_OF = sed -n '/^PINS /,/^END PINS/p' $(1)
LP_SIGNAL_PINS_OF = $(call LP_PINS_OF,$(1)) | awk '/^(PINS|END PINS)/ { next } \
    /^    - / { if (pin !~ /USE (POWER|GROUND)/) printf "%s", pin; pin = "" } { pin = pin $$0 "\n" } \
    END { if (pin !~ /USE (POWER|GROUND)/) printf "%s", pin }'

.PHONY: lp-check-pins
lp-check-pins: lp-base
	diff <($(call LP_SIGNAL_PINS_OF,$(LP_PINS_DEF))) \
	     <($(call LP_SIGNAL_PINS_OF,$(LP_BASE)/floorplan.def))
	diff <($(call LP_PINS_OF,$(LP_PINS_DEF))) <($(call LP_PINS_OF,$(LP_BASE)/grid.def))
	@echo "lp-check-pins: the pins of $(LP_BASE)/floorplan.def and grid.def equal those of $(LP_PINS_DEF)"

# ============================================================================
# Rail ends
# ============================================================================

# The cut rail segments of 3.1's grid beside 3.0's, and every rail end that
# a macro cuts within rail_end_reach of a stack from M5
# The routed DEF once there is one, else the grid's, which has the same
# supply wiring
LP_RAIL_DIR := $(LP_DIR)/rails
LP_RAIL_DEF ?= $(firstword $(wildcard $(LP_DIR)/backend/final.def) $(LP_BASE)/grid.def)

.PHONY: lp-rail-channels lp-check-rail-ends check-rail-ends-cases
lp-rail-channels: lp-base
	@mkdir -p $(LP_RAIL_DIR)
	$(RAIL_CHANNELS) --design 3.1=$(LP_RAIL_DEF) --design 3.0=$(COMPACT_DIR)/backend/final.def \
	    --out-dir $(LP_RAIL_DIR) > $(LP_RAIL_DIR)/rail_channels.log
	cat $(LP_RAIL_DIR)/rail_channels.txt

lp-check-rail-ends: lp-rail-channels
	$(PYTHON_EXE) checks/check_rail_ends.py --reach 0.5 $(LP_RAIL_DIR)/rail_channels_3.1.tsv

# A table with a cut end too far from its stacks must fail the check
check-rail-ends-cases: checks/check_rail_ends.py
	@for case in tests/cases/rail_ends_*.tsv; do \
	    expected=$$(sed -n 's/^# The check fails with: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: FAIL the case names no expected failure"; exit 1; }; \
	    if said=$$($(PYTHON_EXE) checks/check_rail_ends.py --reach 0.5 $$case 2>&1); then \
	        echo "$$case: FAIL the check passed a bad table"; exit 1; \
	    fi; \
	    echo "$$said" | grep -F "check_rail_ends: FAIL $$expected" \
	        || { echo "$$said"; echo "$$case: FAIL the check failed, but not on '$$expected'"; exit 1; }; \
	done

# ============================================================================
# Clock sinks
# ============================================================================

# The clk registers of 3.0's and 3.1's netlists by the clock net that
# drives them
LP_SINK_NETLISTS := 3.0=$(COMPACT_DIR)/synth/$(DESIGN).v 3.1=$(LP_DIR)/synth/$(DESIGN).v
LP_ENGINE_GATE   := u_engine_gate.u_icg

.PHONY: clock-sinks check-clock-sinks-cases
clock-sinks: $(LP_DIR)/reports/clock_sinks.txt

$(LP_DIR)/reports/clock_sinks.txt: flow/clock_sinks.py $(foreach item,$(LP_SINK_NETLISTS),$(lastword $(subst =, ,$(item))))
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/clock_sinks.py $(LP_SINK_NETLISTS:%=--netlist %) --gate $(LP_ENGINE_GATE) > $@
	cat $@

# Each bad netlist must stop the count with the message that it names
check-clock-sinks-cases: flow/clock_sinks.py
	@for case in tests/cases/clock_sinks_*.v; do \
	    expected=$$(sed -n 's/^.. The count fails with: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: FAIL the case names no expected failure"; exit 1; }; \
	    if said=$$($(PYTHON_EXE) flow/clock_sinks.py --netlist case=$$case --gate $(LP_ENGINE_GATE) 2>&1); then \
	        echo "$$case: FAIL the count passed a bad netlist"; exit 1; \
	    fi; \
	    echo "$$said" | grep -F "clock_sinks: ERROR $$case: $$expected" \
	        || { echo "$$said"; echo "$$case: FAIL the count stopped, but not on '$$expected'"; exit 1; }; \
	done

# ============================================================================
# Bench
# ============================================================================

LP_TB_CELLS := tb/cells/ICGx1_ASAP7_75t_SL.sv tb/idle_wake/ICGx8DC_ASAP7_75t_SL.sv
LP_BENCH     = $(MAKE) --no-print-directory TB_DESIGN_JSON=$(LP_DESIGN) TB_DIR=$(LP_DIR)/tb \
    TB_CELL_FILES="$(LP_TB_CELLS)"

.PHONY: lp-bench-four-state
lp-bench-four-state: $(LP_DESIGN)
	$(LP_BENCH) bench-four-state

# ============================================================================
# One-plane run
# ============================================================================

# None of the design file's twelve bench runs starts a run whose first and
# last planes are equal. Release 3.1's sign-off configuration names one more
# run of the bench as an extra bench of the same top, the random test at
# seed 3, whose second run takes planes 156 to 156; sign-off's coverage and
# mutants count it, and this target runs it on its own. The run is read from
# the configuration, which must name exactly one.
LP_ONE_PLANE_RUN = $(shell python3 -c "import tomllib, sys; \
    runs = [run for bench in tomllib.load(open('$(LP_CONFIG)', 'rb')).get('extra_bench', []) \
            for run in bench['plusargs']]; \
    print(runs[0]) if len(runs) == 1 else print('$(LP_CONFIG) names', len(runs), 'extra runs', file=sys.stderr)")

LP_ONE_PLANE_CASES := $(LP_DIR)/one_plane_cases

.PHONY: lp-bench-one-plane check-lp-one-plane-cases
lp-bench-one-plane: $(LP_DESIGN)
	@$(LP_BENCH) bench-one-plane TB_ONE_PLANE_RUN="$(LP_ONE_PLANE_RUN)"

# Bad inputs: each tests/cases/one_plane_*.args names in a line "# run:
# ARGS" a run of the bench built; each tests/cases/fault_lp_*.patch changes
# a copy of release 3.1's files in rtl/lp, and the configuration's run goes
# on a bench built from that copy. Each case names in a line "# message:
# TEXT" a text that the target must print as it fails.
check-lp-one-plane-cases: $(LP_DESIGN)
	@cases="$(wildcard tests/cases/one_plane_*.args) $(wildcard tests/cases/fault_lp_*.patch)"; \
	test -n "$$(echo $$cases)" || { echo "no one-plane cases in tests/cases"; exit 1; }; \
	for case in $$cases; do \
	    name=$$(basename $$case | sed 's/\.[a-z]*$$//'); dir=$(LP_ONE_PLANE_CASES)/$$name; \
	    message=$$(sed -n 's/^# message: //p' $$case); \
	    [ -n "$$message" ] || { echo "$$case names no message"; exit 1; }; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    case $$case in \
	    *.args) \
	        run=$$(sed -n 's/^# run: //p' $$case); \
	        [ -n "$$run" ] || { echo "$$case names no run"; exit 1; }; \
	        $(LP_BENCH) bench-one-plane TB_ONE_PLANE_RUN="$$run" TB_ONE_PLANE_LOG=$$dir/run.log > $$dir/said.log 2>&1;; \
	    *.patch) \
	        grep -o '^+++ b/rtl/lp/[^[:space:]]*' $$case | sed 's/^+++ b\///' | xargs -r cp --parents -t $$dir; \
	        patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $$dir -i $(abspath $$case) \
	            > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "$$case does not apply"; exit 1; }; \
	        $(PYTHON_EXE) -c "import json, os, sys; d = json.load(open(sys.argv[1])); \
	            d['files'] = [os.path.join(sys.argv[2], f) if os.path.isfile(os.path.join(sys.argv[2], f)) else f \
	                          for f in d['files']]; json.dump(d, open(sys.argv[3], 'w'), indent=1)" \
	            $(LP_DESIGN) $$dir $$dir/design.json || exit 1; \
	        $(MAKE) --no-print-directory TB_DESIGN_JSON=$$dir/design.json TB_DIR=$$dir/tb \
	            TB_CELL_FILES="$(LP_TB_CELLS)" bench-one-plane TB_ONE_PLANE_RUN="$(LP_ONE_PLANE_RUN)" > $$dir/said.log 2>&1;; \
	    esac \
	    && { cat $$dir/said.log; echo "$$case: FAIL the target passed a bad input"; exit 1; }; \
	    found=$$(grep -F -m 1 -- "$$message" $$dir/said.log) \
	        || { cat $$dir/said.log; echo "$$case: FAIL the target stopped, but not on '$$message'"; exit 1; }; \
	    echo "$$name: $$found"; \
	done

# ============================================================================
# Checks of the release
# ============================================================================

LP_SPARE_CHECKS := lp-check-spares lp-check-spares-distance lp-check-spares-area lp-check-spares-cases
LP_CI_CHECKS    := lp-check-floorplan lp-check-scan $(LP_SPARE_CHECKS)
LP_OWN_CHECKS   := lp-check-sources lp-check-floorplan lp-check-clock lp-check-vt \
                   lp-check-stack-views handoff-3.1 lp-check-scan-routed \
                   $(LP_SPARE_CHECKS) lp-bench-four-state lp-check-pins lp-check-rail-ends \
                   lp-check-leakage-cases clock-sinks lp-bench-one-plane check-lp-one-plane-cases

# ============================================================================
# Leakage recovery, bad inputs
# ============================================================================

# Each case changes the stage's settings on release 3.1's routed database,
# in a folder of its own, and must stop the stage with the message it names
LP_LEAKAGE_CASES := $(LP_DIR)/leakage_cases

.PHONY: lp-check-leakage-cases
lp-check-leakage-cases: lp-base
	$(LP_MAKE) route
	@for case in tests/cases/leakage_*.tcl; do \
	    name=$$(basename $$case .tcl); dir=$(LP_LEAKAGE_CASES)/$$name; \
	    expected=$$(sed -n 's/^# The check fails with: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: FAIL the case names no expected failure"; exit 1; }; \
	    rm -rf $$dir; mkdir -p $$dir/reports $$dir/logs; \
	    ln -s $(abspath $(LP_DIR)/backend/route.odb) $$dir/route.odb; \
	    ln -s $(abspath $(LP_DIR)/backend/reports/route.spef) $$dir/reports/route.spef; \
	    if $(LP_COMMON) BACKEND_BUILD=$$dir LEAKAGE_CASE=$$case \
	       $(PNR) -exit -no_splash flow/leakage.tcl > $$dir/logs/leakage.log 2>&1; then \
	        echo "$$case: FAIL the stage passed a bad input"; exit 1; \
	    fi; \
	    grep -F -m 1 "leakage: FAIL $$expected" $$dir/logs/leakage.log \
	        || { tail -n 5 $$dir/logs/leakage.log; echo "$$case: FAIL the stage stopped, but not on '$$expected'"; exit 1; }; \
	done
