# ============================================================================
# eco.mk - release 1.1 of grd_engine, an ECO on the routed 1.0 layout
# ============================================================================
# Included by the Makefile after the other stages, whose settings, hashes and
# routed database it takes.

ECO_NAME    := drop_clear
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# ============================================================================
# Patched copy of the sources
# ============================================================================

# The frozen sources stay as they are. The patches are applied in name order
# to a copy of rtl/, tb/ and model/, and the copy gets its own design file
# whose paths point into it. A hunk that does not apply exactly, offsets
# aside, fails the copy.
ECO_COPIED    := rtl tb model
ECO_ORIGINALS := design.json $(foreach folder,$(ECO_COPIED),$(shell find $(folder) -type f | sort))
ECO_DESIGN    := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

$(ECO_SRC).hash: FORCE
	$(call update_hash,$(ECO_PATCHES) $(ECO_ORIGINALS),patches=$(ECO_PATCHES))

$(ECO_DESIGN): $(ECO_SRC).hash
	test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC) -i $(abspath $$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON_EXE) -c 'import json, sys; \
	    d = json.load(open("design.json")); \
	    copy = lambda paths: [p if not p.split("/")[0] in sys.argv[2:] else sys.argv[1] + "/" + p for p in paths]; \
	    d["files"] = copy(d["files"]); \
	    d["bench"]["files"] = copy(d["bench"]["files"]); \
	    d["model"] = copy([d["model"]])[0]; \
	    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC) $(ECO_COPIED)

# A patch whose context no longer matches must stop the copy
.PHONY: check-eco-patch-cases
check-eco-patch-cases:
	test -n "$(wildcard tests/cases/eco_*.patch)" || { echo "no bad patches in tests/cases"; exit 1; }
	for case in tests/cases/eco_*.patch; do \
	    name=$$(basename $$case .patch); \
	    log=$(BUILD)/tests/$$name.log; \
	    mkdir -p $(BUILD)/tests; \
	    if $(MAKE) --no-print-directory eco-sources ECO_SRC=$(BUILD)/tests/$$name \
	        ECO_PATCHES="$(ECO_PATCHES) $$case" > $$log 2>&1; then \
	        echo "$$case applied, but must not"; exit 1; \
	    fi; \
	    grep -F "$$case does not apply" $$log || { tail -5 $$log; exit 1; }; \
	done

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# With the settings of 1.0, into a folder of its own
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ============================================================================
# Bench of the patched copy
# ============================================================================

# The runs of the design file in the two-state and four-state simulators,
# outside sign-off
ECO_BENCH = $(MAKE) --no-print-directory TB_DESIGN_JSON=$(ECO_DESIGN) TB_DIR=$(ECO_DIR)/tb

.PHONY: eco-bench eco-bench-four-state
eco-bench: $(ECO_DESIGN)
	$(ECO_BENCH) bench

eco-bench-four-state: $(ECO_DESIGN)
	$(ECO_BENCH) bench-four-state

# ============================================================================
# ECO on the routed 1.0 layout
# ============================================================================

# The stage adds the new logic as cells in place of fill and routes the nets
# it touched. The finish stage of 1.0, run unchanged on its result, fills the
# gaps that remain and writes the database, netlist, parasitics and abstract.
ECO_BACKEND_DIR := $(ECO_DIR)/backend
ECO_START_DB    := $(BUILD)/backend/final.odb
ECO_FINAL       := $(ECO_BACKEND_DIR)/final.odb $(ECO_BACKEND_DIR)/final.def \
                   $(ECO_BACKEND_DIR)/views/$(DESIGN).v $(ECO_BACKEND_DIR)/views/$(DESIGN).lef \
                   $(VIEW_CORNERS:%=$(ECO_BACKEND_DIR)/views/$(DESIGN)_%.spef)

# The later steps of 1.0 (GDS, pictures, timing models, hand-off and checks)
# run in a second make on the ECO's folder, which takes its final database
# as given
ECO_LAYOUT = $(MAKE) --no-print-directory BACKEND_DIR=$(ECO_BACKEND_DIR) $(addprefix -o ,$(ECO_FINAL))

.PHONY: eco-route eco-final eco-layout
eco-route:  $(ECO_BACKEND_DIR)/route.odb
eco-final:  $(ECO_FINAL)
eco-layout: $(ECO_FINAL)
	$(ECO_LAYOUT) finish views

ifneq ($(BACKEND_DIR),$(ECO_BACKEND_DIR))

define run_eco
	@mkdir -p $(ECO_BACKEND_DIR)/logs
	BACKEND_BUILD=$(ECO_BACKEND_DIR) ECO_START_DB=$(ECO_START_DB) \
	    $(PNR) -exit -no_splash $(1) 2>&1 | tee $(ECO_BACKEND_DIR)/logs/$(2).log
endef

$(ECO_BACKEND_DIR)/eco.hash: $(ECO_START_DB) FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/eco.mk flow/eco_drop_clear.tcl $(ECO_START_DB))

$(ECO_BACKEND_DIR)/route.odb $(ECO_BACKEND_DIR)/route.def &: $(ECO_BACKEND_DIR)/eco.hash
	$(call run_eco,flow/eco_drop_clear.tcl,eco)

$(ECO_BACKEND_DIR)/finish.hash: $(ECO_BACKEND_DIR)/route.odb FORCE
	$(call update_hash,$(BACKEND_COMMON) flow/finish.tcl $(ECO_BACKEND_DIR)/route.odb)

$(ECO_FINAL) &: $(ECO_BACKEND_DIR)/finish.hash
	$(call run_eco,flow/finish.tcl,finish)

endif

# ============================================================================
# Bound on the cells that the ECO adds
# ============================================================================

# The patched synthesis builds the next state of the changed registers from
# the cells of their fan-in cones. Placing those cones anew is the largest
# patch that the change can need, so their count bounds the cells added.
ECO_REGISTERS   := u_ring.drop_count* u_ring.ring_out_data*
ECO_CONE_REPORT := $(ECO_SYNTH_DIR)/cone_cells.txt

.PHONY: eco-bound
eco-bound: eco-synth
	ECO_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v ECO_REGISTERS="$(ECO_REGISTERS)" ECO_CONE_REPORT=$(ECO_CONE_REPORT) \
	    $(PNR) -exit -no_splash flow/eco_cone.tcl
