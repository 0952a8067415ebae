# ============================================================================
# tools.mk - tool names, options and commands of the build
# ============================================================================

# ============================================================================
# Tools
# ============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

# Layout stages are OpenROAD Tcl, which the layout tool runs
PNR := $(LAYPNR)

TOOL_THREADS ?= 4

# Share of the clock period that synthesis builds the logic for
SYNTH_AIM ?= 1

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl

# The SDC sources the sign-off helper for port budgets, so gatesyn may read there
define SYNTHESIZE
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl \
	    out        $(SYNTH_DIR) \
	    threads    $(TOOL_THREADS) \
	    lanes      $(LANES) \
	    aim        $(SYNTH_AIM) \
	    rtl        "$(RTL_FILES)" \
	    libs       "$(SLOW_LIB_FILES)" \
	    macro_libs "$(MACRO_LIB_FILES)" \
	    lefs       "$(SYNTH_LEF_FILES)" \
	    dont_use   "$(DONT_USE_CELLS)" \
	    sdc        $(SDC_FUNC) \
	    sdc_dir    /opt/signoff \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck.yaml tools/remove_port.tcl

comma   := ,
empty   :=
space   := $(empty) $(empty)
liberty_list = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(1),'$(realpath $(file))')))

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder behind build/equivalence with its inputs in in/.
# scan_out is taken off both designs, since scan stitching rewires it.
define PROVE_EQUIVALENCE
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	$(GATESYN) ref \
	    --top $(DESIGN) \
	    -D GRD_LANES=$(LANES) \
	    $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) \
	    --remove-port scan_out \
	    --findings $(EQUIV_RUN)/in/reference.findings \
	    -o $(EQUIV_RUN)/in/reference.v \
	    $(RTL_FILES)
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(EQUIV_RUN)/in/reference.findings || true
	tclsh tools/remove_port.tcl $(DESIGN) scan_out $(NETLIST) $(EQUIV_RUN)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" \
	    -e "s|@LIBERTY@|$(call liberty_list,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES))|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck.yaml > $(EQUIV_RUN)/job.yaml
	cd $(EQUIV_RUN) && $(EQCHECK) --config job.yaml
endef

# ============================================================================
# Simulation
# ============================================================================

# Four-state runs of the bench: timescale, LANES, top and sources
SIM_FOUR_STATE = $(POPPY) sim --threads $(TOOL_THREADS) --timescale $(1) -DGRD_LANES=$(2) --top $(3) $(4)

# Four-state runs of a gate-level netlist: top and sources
SIM_NETLIST = $(POPPY) sim --threads $(TOOL_THREADS) -nospecify --top $(1) $(2)

# Two-state build of a gate-level bench that traces to SAIF where its sources
# call $dumpfile: top, timescale, build folder and sources. The binary is
# the folder's V<top>.
SIM_ACTIVITY_BUILD = $(POPPY) verilate --binary --timing --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -j $(TOOL_THREADS) \
    --timescale $(2) --top-module $(1) -Mdir $(3) $(4)
