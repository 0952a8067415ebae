# ============================================================================
# power.mk - routed power by group, on the workload and at idle
# ============================================================================
# Included by the Makefile after spares.mk and compact.mk. The routed layouts
# of releases 2.1 and 3.0 come first (make spare-layout compact-layout).

POWER_DIR         := $(BUILD)/power
POWER_RELEASES    := 3.0 3.1
POWER_TRACE       := flow/power_trace.sv
POWER_THREADS     ?= 4

# The idle stretch is the end of the workload run, after the run is stopped
# and the registers are read, when the bench waits 300 clk cycles
POWER_IDLE_CYCLES := 250

POWER_LAYOUT_2.1  := $(SPARE_DIR)
POWER_DESIGN_2.1  := $(GRADE_DESIGN)
POWER_SDC_2.1     := $(GRADE_SDC_FUNC)
POWER_LAYOUT_3.0  := $(COMPACT_DIR)
POWER_DESIGN_3.0  := $(COMPACT_DESIGN)
POWER_SDC_3.0     := $(GRADE_SDC_FUNC)
POWER_LAYOUT_3.1  := $(LP_DIR)
POWER_DESIGN_3.1  := $(LP_DESIGN)
POWER_SDC_3.1     := $(GRADE_SDC_FUNC)

# A routed release takes its hand-off netlist and SPEF; release 3.1's trial
# takes the tree-built database, its netlist written here, and the placement
# estimate of the parasitics
POWER_TRIAL       := 3.1-trial
POWER_DESIGN_3.1-trial := $(LP_DESIGN)
POWER_SDC_3.1-trial    := $(GRADE_SDC_FUNC)
power_netlist = $(if $(filter $(POWER_TRIAL),$(1)),$(POWER_DIR)/$(1)/$(DESIGN).v,$(POWER_LAYOUT_$(1))/backend/views/$(DESIGN).v)
power_def     = $(if $(filter $(POWER_TRIAL),$(1)),$(LP_DIR)/backend/cts.def,$(POWER_LAYOUT_$(1))/backend/final.def)
power_spef    = $(if $(filter $(POWER_TRIAL),$(1)),estimate,$(POWER_LAYOUT_$(1))/backend/views/$(DESIGN)_SS.spef)

POWER_MACRO_MW    := fakeregfile_128x64 1.8 fakeram7_64x28 0.6 fakeregfile_32x46 0.6
POWER_IDLE_MW     := fakeregfile_128x64 0 fakeram7_64x28 0 fakeregfile_32x46 0
POWER_LEFS         = $(TECH_LEF) $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(MACRO_LEF_FILES)
POWER_LIBS         = $(foreach vt,LVT SLVT RVT,$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                     $(DERIVED_MACRO_LIBS)

power_json = $(PYTHON_EXE) -c "import json, sys; d = json.load(open(sys.argv[1])); print($(2))" $(1)

# ============================================================================
# Gate-level bench
# ============================================================================

$(foreach release,2.1 $(POWER_RELEASES) $(POWER_TRIAL),$(eval $(POWER_DIR)/$(release)/sim.hash: $(POWER_DESIGN_$(release))))
$(POWER_DIR)/$(POWER_TRIAL)/sim.hash: $(POWER_DIR)/$(POWER_TRIAL)/$(DESIGN).v

$(POWER_DIR)/%/sim.hash: $(SCAN_CELLS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_THREADS)"; \
	   sha256sum $(call power_netlist,$*) $(POWER_DESIGN_$*) $(POWER_TRACE) $(SCAN_CELLS) \
	             tools/tools.mk rtl/grd_pkg.sv $(wildcard macros/*.sv) \
	             $$($(call power_json,$(POWER_DESIGN_$*),' '.join(d['bench']['files']))); } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/%/sim/Vgrd_tb: $(POWER_DIR)/%/sim.hash
	rm -rf $(@D)
	mkdir -p $(@D)
	timescale=$$($(call power_json,$(POWER_DESIGN_$*),d['bench']['timescale'])); \
	bench=$$($(call power_json,$(POWER_DESIGN_$*),' '.join(d['bench']['files']))); \
	$(call SIM_ACTIVITY_BUILD,grd_tb,$$timescale,$(@D),-DGRD_LANES=$(LANES) rtl/grd_pkg.sv \
	    $(call power_netlist,$*) $(wildcard macros/*.sv) $(SCAN_CELLS) $$bench $(POWER_TRACE)) \
	    > $(POWER_DIR)/$*/sim_build.log 2>&1 || { tail -40 $(POWER_DIR)/$*/sim_build.log; exit 1; }

# ============================================================================
# Activity
# ============================================================================

# The workload run traces from its start, as the sign-off's power does
$(POWER_DIR)/%/workload.saif: $(POWER_DIR)/%/sim/Vgrd_tb
	period=$$($(call power_json,$(POWER_DESIGN_$*),d['clocks'][0]['period_ns'])); \
	$< +test=workload +period_ns=$$period +trace_file=$@.new > $(POWER_DIR)/$*/workload.log 2>&1; \
	tail -n 12 $(POWER_DIR)/$*/workload.log; \
	grep -v '^- ' $(POWER_DIR)/$*/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { echo "power: the workload run of release $* did not pass"; exit 1; }
	mv $@.new $@

# The same run again, traced over its last POWER_IDLE_CYCLES clk cycles; it
# must end at the same time as the workload run, or the window is not idle
$(POWER_DIR)/%/idle.saif: $(POWER_DIR)/%/sim/Vgrd_tb $(POWER_DIR)/%/workload.saif
	period=$$($(call power_json,$(POWER_DESIGN_$*),d['clocks'][0]['period_ns'])); \
	end=$$(grep -v '^- ' $(POWER_DIR)/$*/workload.log | sed -n 's/^\[\([0-9.]*\) ns\].*/\1/p' | tail -n 1); \
	[ -n "$$end" ] || { echo "power: no end time in the workload log of release $*"; exit 1; }; \
	from=$$(echo "$$end - $(POWER_IDLE_CYCLES) * $$period" | bc -l); \
	echo "release $*: idle from $$from ns to $$end ns"; \
	$< +test=workload +period_ns=$$period +trace_file=$@.new +trace_from_ns=$$from \
	    > $(POWER_DIR)/$*/idle.log 2>&1; \
	idle_end=$$(grep -v '^- ' $(POWER_DIR)/$*/idle.log | sed -n 's/^\[\([0-9.]*\) ns\].*/\1/p' | tail -n 1); \
	[ "$$idle_end" = "$$end" ] \
	    || { echo "power: the idle run of release $* ends at '$$idle_end' ns, the workload run at $$end ns"; exit 1; }
	mv $@.new $@

# The bench and the traces take minutes each, so make keeps them
.SECONDARY: $(foreach release,2.1 $(POWER_RELEASES) $(POWER_TRIAL),$(POWER_DIR)/$(release)/sim/Vgrd_tb \
              $(POWER_DIR)/$(release)/workload.saif $(POWER_DIR)/$(release)/idle.saif)

# ============================================================================
# Power by group
# ============================================================================

define run_power_groups
	POWER_DEF=$(call power_def,$*) POWER_SPEF=$(call power_spef,$*) POWER_RC=$(SET_RC_TCL) \
	POWER_SDC=$(POWER_SDC_$*) POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
	POWER_SAIF=$(1) POWER_SCOPE=grd_tb/dut POWER_MACRO_MW="$(2)" POWER_OUT=$(3) \
	POWER_THREADS=$(POWER_THREADS) \
	    $(PNR) -exit -no_splash flow/power_groups.tcl > $(3:.txt=_power.log) 2>&1 \
	    || { grep -v 'STA-1212' $(3:.txt=_power.log) | tail -n 20; exit 1; }
	cat $(3)
endef

$(POWER_DIR)/%/workload.txt: $(POWER_DIR)/%/workload.saif flow/power_groups.tcl $(DERIVED_MACRO_LIBS)
	$(call run_power_groups,$<,$(POWER_MACRO_MW),$@)

$(POWER_DIR)/%/idle.txt: $(POWER_DIR)/%/idle.saif flow/power_groups.tcl $(DERIVED_MACRO_LIBS)
	$(call run_power_groups,$<,$(POWER_IDLE_MW),$@)

# The trial's netlist, without taps and fill, from the tree-built database
$(POWER_DIR)/$(POWER_TRIAL)/$(DESIGN).v: $(LP_DIR)/backend/cts.odb flow/trial_netlist.tcl
	@mkdir -p $(@D)
	TRIAL_DB=$< TRIAL_NETLIST=$@ $(PNR) -exit -no_splash flow/trial_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }

.PHONY: power-groups-2.1
power-groups-2.1: $(SCAN_CELLS)
	$(MAKE) --no-print-directory -j 2 $(POWER_DIR)/2.1/workload.txt $(POWER_DIR)/2.1/idle.txt
	@for run in workload idle; do echo "== release 2.1, $$run"; cat $(POWER_DIR)/2.1/$$run.txt; done

.PHONY: lp-trial-power
lp-trial-power: $(SCAN_CELLS)
	$(MAKE) --no-print-directory -j 2 $(POWER_DIR)/$(POWER_TRIAL)/workload.txt $(POWER_DIR)/$(POWER_TRIAL)/idle.txt
	@for run in workload idle; do echo "== release 3.1 trial, $$run"; cat $(POWER_DIR)/$(POWER_TRIAL)/$$run.txt; done

# The four simulations run side by side, one thread each
.PHONY: power-groups
power-groups: $(SCAN_CELLS)
	$(MAKE) --no-print-directory -j 4 \
	    $(foreach release,$(POWER_RELEASES),$(POWER_DIR)/$(release)/workload.txt $(POWER_DIR)/$(release)/idle.txt)
	@for release in $(POWER_RELEASES); do \
	    for run in workload idle; do \
	        echo "== release $$release, $$run"; cat $(POWER_DIR)/$$release/$$run.txt; \
	    done; \
	done

# ============================================================================
# Bad inputs
# ============================================================================

# Release 3.0's workload activity on a layout whose hold buffers carry other
# names, and on a cell library in which an inverter is a well tap, which the
# split leaves out; each must stop the script with its own message
POWER_CASES := $(POWER_DIR)/cases

.PHONY: check-power-groups-cases
check-power-groups-cases: $(POWER_DIR)/3.0/workload.saif
	rm -rf $(POWER_CASES)
	mkdir -p $(POWER_CASES)
	tclsh tests/cases/power_hold_renamed.tcl $(POWER_LAYOUT_3.0)/backend/final.def $(POWER_CASES)/hold_renamed.def
	tclsh tests/cases/power_cell_as_tap.tcl $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(POWER_CASES)/cell_as_tap.lef
	@status=0; \
	for case in hold_renamed cell_as_tap; do \
	    if [ $$case = hold_renamed ]; then \
	        def=$(POWER_CASES)/hold_renamed.def; lefs="$(POWER_LEFS)"; expect="group hold_buffers has no instance"; \
	    else \
	        def=$(POWER_LAYOUT_3.0)/backend/final.def; \
	        lefs="$(subst $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef,$(POWER_CASES)/cell_as_tap.lef,$(POWER_LEFS))"; \
	        expect="the groups add up to"; \
	    fi; \
	    if POWER_DEF=$$def POWER_LEFS="$$lefs" POWER_LIBS="$(POWER_LIBS)" \
	       POWER_SPEF=$(POWER_LAYOUT_3.0)/backend/views/$(DESIGN)_SS.spef POWER_SDC=$(POWER_SDC_3.0) \
	       POWER_SAIF=$< POWER_SCOPE=grd_tb/dut POWER_MACRO_MW="$(POWER_MACRO_MW)" \
	       POWER_OUT=$(POWER_CASES)/$$case.txt POWER_THREADS=$(POWER_THREADS) \
	       $(PNR) -exit -no_splash flow/power_groups.tcl > $(POWER_CASES)/$$case.log 2>&1; then \
	        echo "$$case: the split passed but must stop"; status=1; \
	    elif found=$$(grep -m 1 -F "$$expect" $(POWER_CASES)/$$case.log); then \
	        echo "$$case: $$found"; \
	    else \
	        grep -v STA-1212 $(POWER_CASES)/$$case.log | tail -n 5; \
	        echo "$$case: stopped without '$$expect'"; status=1; \
	    fi; \
	done; \
	exit $$status
