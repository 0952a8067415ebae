# ============================================================================
# checks.mk - project checks outside sign-off
# ============================================================================

BUILD        ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE   ?= python3

CHECK_STACK = $(PYTHON_EXE) checks/check_stack.py --platform $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Stack check of the hand-off views
# ----------------------------------------------------------------------------

# STACK_GDS and STACK_LEF name the files to check. With neither set the
# check refuses to run, and so fails.
.PHONY: check-stack
check-stack:
	$(CHECK_STACK) $(STACK_GDS:%=--gds %) $(STACK_LEF:%=--lef %)

# ----------------------------------------------------------------------------
# Stack check on bad and good inputs
# ----------------------------------------------------------------------------

STACK_CASES     = $(BUILD)/tests/stack
STACK_GDS_CASES = $(addprefix $(STACK_CASES)/,stack_clean.gds stack_m8_shape.gds \
                  stack_v7_subcell.gds stack_m9_pin.gds stack_truncated.gds)
STACK_GOOD_LEF ?= $(BUILD)/tech/lef/asap7_tech_1x_201209.lef

$(STACK_GDS_CASES) &: tests/cases/stack_make_gds.py
	$(PYTHON_EXE) tests/cases/stack_make_gds.py $(STACK_CASES)

# A bad case counts only when the check fails with the expected message, so
# that a crash of the check is never taken for a finding.
define stack_case_fails
	@if $(CHECK_STACK) $(2) > $(STACK_CASES)/$(1).log 2>&1; then \
	    cat $(STACK_CASES)/$(1).log; \
	    echo "check-stack-selftest: $(1) passed but must fail"; \
	    exit 1; \
	fi; \
	if ! grep -q -- '$(3)' $(STACK_CASES)/$(1).log; then \
	    cat $(STACK_CASES)/$(1).log; \
	    echo "check-stack-selftest: $(1) did not fail with '$(3)'"; \
	    exit 1; \
	fi; \
	echo "check-stack-selftest: $(1) fails as it must"
endef

.PHONY: check-stack-selftest
check-stack-selftest: $(STACK_GDS_CASES) $(STACK_GOOD_LEF)
	$(call stack_case_fails,m8_shape,--gds $(STACK_CASES)/stack_m8_shape.gds,FAIL .*: 1 shapes on M8 (80/0))
	$(call stack_case_fails,v7_subcell,--gds $(STACK_CASES)/stack_v7_subcell.gds,shapes on V7 (75/0). first in cell child)
	$(call stack_case_fails,m9_pin,--gds $(STACK_CASES)/stack_m9_pin.gds,shapes on M9 (90/251))
	$(call stack_case_fails,truncated,--gds $(STACK_CASES)/stack_truncated.gds,ERROR .*stack_truncated.gds: unreadable)
	$(call stack_case_fails,missing_gds,--gds $(STACK_CASES)/stack_missing.gds,ERROR .*stack_missing.gds: No such file)
	$(call stack_case_fails,m8_pin,--lef tests/cases/stack_m8_pin.lef,FAIL .*stack_m8_pin.lef:[0-9]*: LAYER M8)
	$(call stack_case_fails,via78_port,--lef tests/cases/stack_via78_port.lef,FAIL .*: VIA VIA78 uses a removed layer)
	$(call stack_case_fails,kit_tech_lef,--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,FAIL .*asap7_tech_1x_201209.lef:[0-9]*: LAYER M9)
	$(call stack_case_fails,gds_as_lef,--lef $(STACK_CASES)/stack_m8_shape.gds,ERROR .*stack_m8_shape.gds: not a text file)
	$(call stack_case_fails,one_bad_of_two,--gds $(STACK_CASES)/stack_clean.gds --gds $(STACK_CASES)/stack_m8_shape.gds,FAIL. 1 findings)
	$(CHECK_STACK) --gds $(STACK_CASES)/stack_clean.gds \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --lef $(STACK_GOOD_LEF) \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
	@echo "check-stack-selftest: 11 passed, 0 failed"

# ----------------------------------------------------------------------------
# Clock check at FF
# ----------------------------------------------------------------------------

# The targets stand at SS, where check-clock judges them. FF gives the early
# end of the range that the chip balances the neighbouring engines to.
.PHONY: check-clock-FF
check-clock: check-clock-FF

check-clock-FF: $(BACKEND_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_FF.spef
	$(call run_backend,checks/check_clock.tcl,check_clock_FF,CLOCK_CHECK_DB=$(BACKEND_DIR)/final.odb \
	    CLOCK_CHECK_SPEF=$(VIEW_DIR)/$(DESIGN)_FF.spef CLOCK_CHECK_CORNER=FF)
