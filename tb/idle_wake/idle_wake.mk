# ============================================================================
# idle_wake.mk - lock-step bench of release 3.1 against release 3.2
# ============================================================================

IDLE_WAKE_DIR       ?= $(BUILD)/idle_wake
IDLE_WAKE_REFERENCE := $(BUILD)/g1200m/design.json
IDLE_WAKE_LP_DESIGN  = $(if $(LP_DIR),$(LP_DIR),$(BUILD)/g1200lp)/design.json
IDLE_WAKE_TOP       := grd_idle_wake_tb
IDLE_WAKE_LANES     ?= 8
IDLE_WAKE_SEED      ?= 1
IDLE_WAKE_SCRIPT    := tb/idle_wake/sources.py
IDLE_WAKE_FILES     := $(wildcard macros/*.sv) tb/cells/ICGx1_ASAP7_75t_SL.sv \
                       tb/idle_wake/ICGx8DC_ASAP7_75t_SL.sv tb/idle_wake/grd_idle_wake_tb.sv

# IDLE_WAKE_SELF_CHECK=1 puts release 3.2 on both sides, in a folder of its
# own and without the gate checks, to tell a fault of the bench from one of 3.1
ifeq ($(IDLE_WAKE_SELF_CHECK),1)
IDLE_WAKE_RUN_DIR := $(IDLE_WAKE_DIR)/self_check
IDLE_WAKE_LP_ARGS := --as-reference
IDLE_WAKE_DEFINES :=
else
IDLE_WAKE_RUN_DIR := $(IDLE_WAKE_DIR)/lp
IDLE_WAKE_LP_ARGS :=
IDLE_WAKE_DEFINES := -DIDLE_WAKE_GATE
endif

.PHONY: idle-wake check-idle-wake-cases idle-wake-sources

# ============================================================================
# Sources
# ============================================================================

# Release 3.2's design file, release 2.2's sources with the ring's copy of
# the clk-domain state masked in a clk reset as release 3.1's, is made only
# where it is missing, because its rule copies the sources of releases 1.1
# to 3.2 again on every change in rtl/ or tb/, and those releases never
# change. Release 3.1's design file
# is made first where its make include is present.
idle-wake-sources: $(if $(wildcard $(IDLE_WAKE_REFERENCE)),,$(IDLE_WAKE_REFERENCE))
	$(if $(LP_DIR),$(MAKE) --no-print-directory $(LP_DIR)/design.json)
	@mkdir -p $(IDLE_WAKE_DIR)
	rm -rf $(IDLE_WAKE_DIR)/reference
	$(PYTHON_EXE) $(IDLE_WAKE_SCRIPT) reference --design $(IDLE_WAKE_REFERENCE) --out $(IDLE_WAKE_DIR)/reference
	$(PYTHON_EXE) $(IDLE_WAKE_SCRIPT) lp --design $(IDLE_WAKE_REFERENCE) --lp-design $(IDLE_WAKE_LP_DESIGN) \
	    $(IDLE_WAKE_LP_ARGS) --out $(IDLE_WAKE_DIR)/lp.f

# ============================================================================
# Build and run
# ============================================================================

# The models are compiled without optimization, which halves each build,
# since a run lasts only seconds
IDLE_WAKE_COMPILE := -MAKEFLAGS OPT_FAST=-O0

# Folder, release 3.1's file list and defines. The build is skipped where
# the sources, the flags and the simulator's command line are unchanged.
define IDLE_WAKE_BUILD
	mkdir -p $(1); \
	{ echo "$(SIM_VERILATOR) $(VERILATOR_FLAGS) $(IDLE_WAKE_COMPILE) $(IDLE_WAKE_LANES) $(3)"; \
	  cat $(2) $(IDLE_WAKE_DIR)/reference/files.f | xargs sha256sum; sha256sum $(IDLE_WAKE_FILES); } > $(1)/sources.hash.new; \
	if [ -x $(1)/obj/V$(IDLE_WAKE_TOP) ] && cmp -s $(1)/sources.hash.new $(1)/sources.hash; then \
	  echo "$(1): bench up to date"; \
	else \
	  rm -f $(1)/sources.hash; \
	  start=$$(date +%s); \
	  $(SIM_VERILATOR) $(VERILATOR_FLAGS) $(IDLE_WAKE_COMPILE) --timescale 1ns/100fs -DGRD_LANES=$(IDLE_WAKE_LANES) $(3) \
	      --top-module $(IDLE_WAKE_TOP) -Mdir $(1)/obj -f $(2) -f $(IDLE_WAKE_DIR)/reference/files.f \
	      $(IDLE_WAKE_FILES) > $(1)/build.log 2>&1 \
	      || { tail -40 $(1)/build.log; echo "$(1): the bench does not build"; exit 1; }; \
	  mv $(1)/sources.hash.new $(1)/sources.hash; \
	  echo "$(1): bench built in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Folder; the run's last line, without the simulator's own report, goes to
# the folder's result file
define IDLE_WAKE_RUN
	start=$$(date +%s.%N); \
	$(1)/obj/V$(IDLE_WAKE_TOP) +seed=$(IDLE_WAKE_SEED) > $(1)/run.log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -v '^- ' $(1)/run.log | tail -1 > $(1)/result; \
	grep -E '^(MISMATCH|ERROR)' $(1)/run.log | head -5 || true; \
	grep -E '^(edges compared|gate closed|close bound|commands decided|idle stretches|longest grid)' $(1)/run.log || true; \
	printf '%s: %s in %.1f s\n' "$(1)" "$$(cat $(1)/result)" "$$seconds"
endef

idle-wake: idle-wake-sources
	@$(call IDLE_WAKE_BUILD,$(IDLE_WAKE_RUN_DIR),$(IDLE_WAKE_DIR)/lp.f,$(IDLE_WAKE_DEFINES))
	@$(call IDLE_WAKE_RUN,$(IDLE_WAKE_RUN_DIR))
	@test "$$(cat $(IDLE_WAKE_RUN_DIR)/result)" = "IDLE WAKE PASS"

# ============================================================================
# Bad inputs
# ============================================================================

# Each tests/cases/idle_wake_*.patch changes a copy of release 3.1's files
# in rtl/lp and names in a line "# message: TEXT" a text that the run must
# print before it ends in IDLE WAKE FAIL. A case that does not build fails.
# Each case builds in a folder of its own, so make -j runs them side by side.
IDLE_WAKE_CASES     := $(sort $(wildcard tests/cases/idle_wake_*.patch))
IDLE_WAKE_CASE_RUNS := $(patsubst tests/cases/idle_wake_%.patch,idle-wake-case-%,$(IDLE_WAKE_CASES))

.PHONY: idle-wake-case-list $(IDLE_WAKE_CASE_RUNS)

check-idle-wake-cases: $(IDLE_WAKE_CASE_RUNS)
	@test -n "$(IDLE_WAKE_CASES)" || { echo "no idle and wake cases in tests/cases"; exit 1; }

# Release 3.1's file list, which each case patches a copy of
idle-wake-case-list: idle-wake-sources
	@mkdir -p $(IDLE_WAKE_DIR)/cases
	@$(PYTHON_EXE) $(IDLE_WAKE_SCRIPT) lp --design $(IDLE_WAKE_REFERENCE) --lp-design $(IDLE_WAKE_LP_DESIGN) \
	    --out $(IDLE_WAKE_DIR)/cases/lp.f

$(IDLE_WAKE_CASE_RUNS): idle-wake-case-%: idle-wake-case-list
	@case=tests/cases/idle_wake_$*.patch; name=idle_wake_$*; dir=$(IDLE_WAKE_DIR)/cases/$$name; \
	message=$$(sed -n 's/^# message: //p' $$case); \
	[ -n "$$message" ] || { echo "$$case names no message"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; \
	grep '^rtl/lp/' $(IDLE_WAKE_DIR)/cases/lp.f | xargs cp --parents -t $$dir; \
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $$dir -i $(abspath $$case) \
	    > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "$$case does not apply"; exit 1; }; \
	$(PYTHON_EXE) $(IDLE_WAKE_SCRIPT) lp --design $(IDLE_WAKE_REFERENCE) --lp-design $(IDLE_WAKE_LP_DESIGN) \
	    --lp-root $$dir --out $$dir/lp.f > /dev/null || exit 1; \
	$(call IDLE_WAKE_BUILD,$$dir,$$dir/lp.f,-DIDLE_WAKE_GATE) || exit 1; \
	$(call IDLE_WAKE_RUN,$$dir); \
	[ "$$(cat $$dir/result)" = "IDLE WAKE FAIL" ] || { echo "$$case: the run did not end in IDLE WAKE FAIL"; exit 1; }; \
	found=$$(grep -F -m 1 -- "$$message" $$dir/run.log) || { echo "$$case: failed without '$$message'"; exit 1; }; \
	echo "$$name: $$found"
