# ============================================================================
# scan.mk - scan shift simulation through every chain
# ============================================================================

BUILD        ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE   ?= python3
TCLSH        ?= tclsh

# SIM_NETLIST, the gate-level simulator command (top module, then sources and
# plusargs), comes from tools/tools.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SCAN_DIR     ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/flow/placed.v
SCAN_REPORT  ?= $(BUILD)/flow/reports/scan_chains.txt
SCAN_RUN     ?= $(SCAN_DIR)/run

# Clock port of each chain, in chain order
SCAN_CLOCKS  ?= clk clk clk clk clk clk clk ring_clk

SCAN_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBERTY ?= $(foreach vt,LVT SLVT RVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                $(MACRO_LIB_FILES)

SCAN_MACRO_MODELS ?= $(wildcard macros/*.sv)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models its cells in RVT only. LVT and SLVT cells share the RVT
# logic, so their models are renamed copies, made in the build folder.
SCAN_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_FILES   = $(addprefix $(SCAN_KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                   asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_CELLS       = $(SCAN_DIR)/cells/asap7_cells.v

$(SCAN_CELLS): $(SCAN_KIT_FILES)
	mkdir -p $(@D)
	for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_KIT_FILES); \
	done > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------

SCAN_SHIFT = $(PYTHON_EXE) checks/scan_shift.py

# The trace writes the stimulus and its findings; the judgement reads both
# with what the simulator saw, so a chain that does not trace is still shifted.
.PHONY: check-scan
check-scan: $(SCAN_CELLS)
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)
	$(SCAN_SHIFT) prepare \
	    --netlist $(SCAN_NETLIST) \
	    --report  $(SCAN_REPORT) \
	    --liberty $(SCAN_LIBERTY) \
	    --clocks  $(SCAN_CLOCKS) \
	    --out     $(SCAN_RUN)
	$(call SIM_NETLIST,scan_shift_tb,checks/scan_shift_tb.sv $(SCAN_NETLIST) \
	    $(SCAN_MACRO_MODELS) $(SCAN_CELLS) \
	    +stimulus=$(SCAN_RUN)/stimulus.txt +observed=$(SCAN_RUN)/observed.txt) \
	    > $(SCAN_RUN)/simulation.log 2>&1 || { cat $(SCAN_RUN)/simulation.log; exit 1; }
	tail -n 1 $(SCAN_RUN)/simulation.log
	$(SCAN_SHIFT) judge --out $(SCAN_RUN)

# ----------------------------------------------------------------------------
# Shift check on bad and good inputs
# ----------------------------------------------------------------------------

SCAN_CASES      = $(SCAN_DIR)/selftest
SCAN_GOOD       = $(SCAN_CASES)/good.v
SCAN_GOOD_CHAIN = $(SCAN_CASES)/good_chains.txt
SCAN_CHECK      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan

# A bad case counts only when the check fails with every expected message,
# so that a crash of the check is never taken for a finding. A comma would
# split the arguments, so the messages match it with a dot.
define scan_case_fails
	@if $(SCAN_CHECK) SCAN_RUN=$(SCAN_CASES)/$(1) $(2) > $(SCAN_CASES)/$(1).log 2>&1; then \
	    cat $(SCAN_CASES)/$(1).log; \
	    echo "check-scan-selftest: $(1) passed but must fail"; \
	    exit 1; \
	fi; \
	for pattern in $(3); do \
	    if ! grep -qE -- "$$pattern" $(SCAN_CASES)/$(1).log; then \
	        cat $(SCAN_CASES)/$(1).log; \
	        echo "check-scan-selftest: $(1) did not fail with '$$pattern'"; \
	        exit 1; \
	    fi; \
	done; \
	echo "check-scan-selftest: $(1) fails as it must"
endef

# The cases are cut from a copy of the placed netlist, which a new
# placement may rewrite while they run
.PHONY: check-scan-selftest
check-scan-selftest: $(SCAN_CELLS)
	rm -rf $(SCAN_CASES)
	mkdir -p $(SCAN_CASES)
	cp $(SCAN_NETLIST) $(SCAN_GOOD)
	cp $(SCAN_REPORT) $(SCAN_GOOD_CHAIN)
	$(TCLSH) tests/cases/scan_break.tcl $(SCAN_GOOD) $(SCAN_GOOD_CHAIN) $(SCAN_CASES)
	$(call scan_case_fails,cut_si,SCAN_NETLIST=$(SCAN_CASES)/scan_cut_si.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 2: net scan_cut_net has no driver' \
	    'FAIL chain 2: scan_out\[2\] follows no delay of any scan input')
	$(call scan_case_fails,swap_stages,SCAN_NETLIST=$(SCAN_CASES)/scan_swap_stages.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 4: stage 200 is .* in the netlist. .* in the report')
	$(call scan_case_fails,mixed_clock,SCAN_NETLIST=$(SCAN_CASES)/scan_mixed_clock.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 1 on clk mixes clocks: 1 flop on ring_clk' \
	    'FAIL chain 1: scan_out\[1\] is . at cycle [0-9]+ \(clk alone\)')
	$(call scan_case_fails,short_chain,SCAN_NETLIST=$(SCAN_CASES)/scan_short_chain.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 5: [0-9]+ flops in the netlist. [0-9]+ in the report' \
	    'FAIL 1 scan flop on no chain')
	$(call scan_case_fails,enable_off,SCAN_NETLIST=$(SCAN_CASES)/scan_enable_off.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 3: SE of .* comes from rst_n. not scan_en' \
	    'FAIL chain 3: scan_out\[3\] is . at cycle')
	$(call scan_case_fails,gate_test_off,SCAN_NETLIST=$(SCAN_CASES)/scan_gate_test_off.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL clock gate .*: SE comes from rst_n. not scan_en' \
	    'FAIL chain [0-9]: scan_out\[[0-9]\] is . at cycle')
	$(call scan_case_fails,crossed_outputs,SCAN_NETLIST=$(SCAN_CASES)/scan_crossed_outputs.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 0: reaches port scan_in\[1\]. not scan_in\[0\]' \
	    'FAIL chain 0: scan_out\[0\] follows scan_in\[1\] after' \
	    'FAIL chain 1: reaches port scan_in\[0\]. not scan_in\[1\]')
	$(call scan_case_fails,unstitched,SCAN_NETLIST=$(SCAN_CASES)/scan_unstitched.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'FAIL chain 6: tied to 0 before scan_out\[6\]' \
	    'FAIL [0-9]+ scan flops on no chain' \
	    'FAIL chain 6: scan_out\[6\] follows no delay of any scan input')
	$(call scan_case_fails,truncated,SCAN_NETLIST=$(SCAN_CASES)/scan_truncated.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'ERROR scan_shift: .*scan_truncated.v: module grd_engine has no endmodule')
	$(call scan_case_fails,missing_netlist,SCAN_NETLIST=$(SCAN_CASES)/scan_missing.v SCAN_REPORT=$(SCAN_GOOD_CHAIN), \
	    'ERROR scan_shift: .*scan_missing.v: No such file')
	$(call scan_case_fails,report_short,SCAN_NETLIST=$(SCAN_GOOD) SCAN_REPORT=$(SCAN_CASES)/scan_report_short.txt, \
	    'FAIL chain 7: missing from the report')
	$(SCAN_CHECK) SCAN_RUN=$(SCAN_CASES)/good SCAN_NETLIST=$(SCAN_GOOD) SCAN_REPORT=$(SCAN_GOOD_CHAIN)
	@echo "check-scan-selftest: 12 passed, 0 failed"
