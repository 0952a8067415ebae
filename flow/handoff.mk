# ============================================================================
# handoff.mk - hand-off views of grd_engine for chip integration
# ============================================================================
# Included by the Makefile after flow/backend.mk, whose layout and views it
# takes, and checks/checks.mk, whose stack check it runs.

HANDOFF_DIR     := $(BACKEND_DIR)/handoff
HANDOFF_CORNERS := SS TT FF

export HANDOFF_THREADS ?= 2

HANDOFF_VIEWS  := $(DESIGN).lef $(DESIGN).v \
                  $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef)
HANDOFF_COPIES := $(DESIGN).gds $(HANDOFF_VIEWS)
HANDOFF_BUILT  := $(DESIGN)_physical.v \
                  $(DESIGN)_pins.txt $(DESIGN)_views.txt
HANDOFF_FILES  := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(HANDOFF_BUILT))

.PHONY: handoff handoff-views check-handoff-stack

handoff: handoff-views check-handoff-stack
	@echo "handoff: views in $(HANDOFF_DIR), stack check passed"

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
# Pin map and view figures
# ============================================================================

HANDOFF_REPORT_INPUTS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).lef $(DESIGN).gds \
                         $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef))

$(HANDOFF_DIR)/$(DESIGN)_pins.txt $(HANDOFF_DIR)/$(DESIGN)_views.txt &: $(HANDOFF_REPORT_INPUTS) flow/handoff_report.py
	$(PYTHON_EXE) flow/handoff_report.py --top $(DESIGN) \
	    --lef $(HANDOFF_DIR)/$(DESIGN).lef --gds $(HANDOFF_DIR)/$(DESIGN).gds \
	    --lib $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib) \
	    --spef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef) \
	    --pins $(HANDOFF_DIR)/$(DESIGN)_pins.txt --summary $(HANDOFF_DIR)/$(DESIGN)_views.txt

# ============================================================================
# Checks
# ============================================================================

check-handoff-stack: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	$(MAKE) check-stack STACK_GDS=$(HANDOFF_DIR)/$(DESIGN).gds STACK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef
