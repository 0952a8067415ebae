# ============================================================================
# grade.mk - release 2.0, the 1.2 GHz speed grade of grd_engine
# ============================================================================
# Included by the Makefile after eco.mk, whose patched copy of the sources
# gives the grade its ring and its bench.

GRADE_DIR      := $(BUILD)/g1200
GRADE_PERIOD   := 0.833
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_SDC_FUNC := constraints/grd_engine_1200_func.sdc
GRADE_CONFIG   := signoff/$(DESIGN)_1200.toml
GRADE_PIN_DEF  := $(FLOW_DIR)/floorplan.def

# The RTL of release 1.1: 1.0's files, and the ring from the patched copy
GRADE_RTL_FILES := $(patsubst rtl/grd_ring.sv,$(ECO_SRC)/rtl/grd_ring.sv,$(RTL_FILES))

# Synthesis builds the logic for 1.0 ns, the structure of release 1.0, since
# the outline leaves the netlist 97 um2 to grow. The flow's repair closes the
# last sixth of the period by sizing and threshold swaps, which add nothing
# to the starting utilization.
GRADE_SYNTH_AIM := 1.2

# Every stage of 1.0 runs again in the grade's own folders, with its own
# sources, constraints and layout settings
GRADE_MAKE = $(MAKE) --no-print-directory \
    SYNTH_DIR=$(GRADE_DIR)/synth FLOW_NETLIST=$(GRADE_DIR)/synth/$(DESIGN).v FLOW_DIR=$(GRADE_DIR)/flow BACKEND_DIR=$(GRADE_DIR)/backend \
    EQUIV_DIR=$(GRADE_DIR)/equivalence EQUIV_RUN=$(BUILD_DIR)/g1200/equivalence/run \
    SCAN_DIR=$(GRADE_DIR)/scan SCAN_NETLIST=$(GRADE_DIR)/flow/placed.v \
    SCAN_REPORT=$(GRADE_DIR)/flow/reports/scan_chains.txt \
    RTL_FILES="$(GRADE_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) SYNTH_AIM=$(GRADE_SYNTH_AIM) FLOW_GRADE=1200 \
    PIN_SOURCE_DEF=$(GRADE_PIN_DEF)

# ============================================================================
# Sources
# ============================================================================

.PHONY: grade-sources
grade-sources: $(GRADE_DESIGN)

$(GRADE_DIR)/sources.hash: $(ECO_DESIGN) FORCE
	$(call update_hash,design.json flow/grade_design.py $(GRADE_RTL_FILES),files=$(GRADE_RTL_FILES) period=$(GRADE_PERIOD))

$(GRADE_DESIGN): $(GRADE_DIR)/sources.hash
	$(PYTHON_EXE) flow/grade_design.py --design design.json \
	    --copy $(ECO_SRC) --copied rtl/grd_ring.sv --period $(GRADE_PERIOD) --sdc $(GRADE_SDC_FUNC) --out $@

# ============================================================================
# Stages and checks
# ============================================================================

GRADE_TARGETS := synth equivalence floorplan place cts route finish views \
                 check-floorplan check-clock check-vt check-scan check-sources check-stack-views \
                 check-scan-routed handoff-layout

.PHONY: $(addprefix grade-,$(GRADE_TARGETS)) grade-layout
$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_DESIGN) $(GRADE_PIN_DEF)
	$(GRADE_MAKE) $*

grade-layout: $(GRADE_DESIGN) $(GRADE_PIN_DEF)
	$(GRADE_MAKE) finish views

# ============================================================================
# Bench
# ============================================================================

GRADE_BENCH = $(MAKE) --no-print-directory TB_DESIGN_JSON=$(GRADE_DESIGN) TB_DIR=$(GRADE_DIR)/tb

.PHONY: grade-bench grade-bench-four-state grade-check-bench-cases
grade-bench: $(GRADE_DESIGN)
	$(GRADE_BENCH) bench

# The bad inputs of the testbench's own checks that name release 2.0, on its
# bench at 0.833 ns, where ring_clk drifts against clk
grade-check-bench-cases: $(GRADE_DESIGN)
	$(GRADE_BENCH) check-bench-cases BENCH_CASE_RELEASE=2.0

grade-bench-four-state: $(GRADE_DESIGN)
	$(GRADE_BENCH) bench-four-state

# Probes outside sign-off: the twelve runs of the grade at 0.9 ns, where
# ring_clk drifts 0.1 ns a ring cycle against clk, and at 0.833 ns with seed 1
# in every run, which sets a ring period of 10.013 ns; and release 1.0's runs
# at 1 ns with seed 1. Each is recorded, passing or not.
.PHONY: bench-probes
bench-probes: $(GRADE_DESIGN)
	@status=0; \
	echo "release 2.0 at 0.9 ns"; \
	$(GRADE_BENCH) bench TB_DIR=$(GRADE_DIR)/tb_probe_0.9 TB_PERIOD=0.9 || status=1; \
	echo "release 2.0 at 0.833 ns, seed 1"; \
	$(GRADE_BENCH) bench TB_DIR=$(GRADE_DIR)/tb_probe_seed1 TB_PLUSARGS=+seed=1 || status=1; \
	echo "release 1.0 at 1 ns, seed 1"; \
	$(MAKE) --no-print-directory bench TB_DIR=$(BUILD)/tb_probe_seed1 TB_PLUSARGS=+seed=1 || status=1; \
	exit $$status
