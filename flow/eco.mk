# ============================================================================
# eco.mk - release 1.1 of grd_engine, an ECO on the routed 1.0 layout
# ============================================================================
# Included by the Makefile after the other stages, whose settings, hashes and
# routed database it takes.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src

# Release 1.1's own two patches, by name, since eco/ also holds those of later
# releases. ECO_FAULT names one more patch, a deliberate fault for the fault
# runs of the sign-off configuration.
ECO_PATCHES ?= eco/drop_clear_bench.patch eco/drop_clear_rtl.patch $(ECO_FAULT)

# ============================================================================
# Patched copy of the sources
# ============================================================================

# The frozen sources stay as they are. The patches are applied in the order
# given to a copy of rtl/, tb/ and model/, and the copy gets its own design file
# whose paths point into it. A hunk that does not apply exactly, offsets
# aside, fails the copy.
ECO_COPIED    := rtl tb model
ECO_ORIGINALS := design.json flow/eco_design.py $(foreach folder,$(ECO_COPIED),$(shell find $(folder) -type f | sort))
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
	    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC) -i $(abspath $$patch) || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON_EXE) flow/eco_design.py --design design.json --copy $(ECO_SRC) --folders $(ECO_COPIED) --out $@

# A patch whose context no longer matches must stop the copy, alone or
# behind the patches that apply
.PHONY: check-eco-patch-cases
check-eco-patch-cases:
	test -n "$(wildcard tests/cases/eco_*.patch)" || { echo "no bad patches in tests/cases"; exit 1; }
	for case in tests/cases/eco_*.patch; do \
	    name=$$(basename $$case .patch); \
	    log=$(BUILD)/tests/$$name.log; \
	    mkdir -p $(BUILD)/tests; \
	    for patches in "$$case" "$(ECO_PATCHES) $$case"; do \
	        if $(MAKE) --no-print-directory eco-sources ECO_SRC=$(BUILD)/tests/$$name \
	            ECO_PATCHES="$$patches" > $$log 2>&1; then \
	            echo "$$case applied, but must not"; exit 1; \
	        fi; \
	        grep -F "$$case does not apply" $$log || { tail -5 $$log; exit 1; }; \
	    done; \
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
ECO_CELLS       := $(ECO_BACKEND_DIR)/reports/eco_cells.txt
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

$(ECO_BACKEND_DIR)/route.odb $(ECO_BACKEND_DIR)/route.def $(ECO_CELLS) &: $(ECO_BACKEND_DIR)/eco.hash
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

# ============================================================================
# Pictures around the added cells, before and after
# ============================================================================

# OpenROAD draws the cells from each final DEF, and the added ones are
# outlined on the picture after the ECO
.PHONY: eco-images
eco-images: $(ECO_BACKEND_DIR)/eco_before.png $(ECO_BACKEND_DIR)/eco_after.png

$(ECO_BACKEND_DIR)/eco_before.png: $(BUILD)/backend/final.def $(ECO_CELLS) flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< ECO_CELLS=$(ECO_CELLS) IMAGE_OUT=$@ \
	    $(OPENROAD) -exit -no_splash flow/eco_image.tcl 2>&1 | tee $(ECO_BACKEND_DIR)/logs/eco_before.log

$(ECO_BACKEND_DIR)/eco_after.png: $(ECO_BACKEND_DIR)/final.def $(ECO_CELLS) flow/eco_image.tcl flow/eco_mark.py
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< ECO_CELLS=$(ECO_CELLS) IMAGE_OUT=$(@:.png=_plain.png) \
	    $(OPENROAD) -exit -no_splash flow/eco_image.tcl 2>&1 | tee $(ECO_BACKEND_DIR)/logs/eco_after.log
	$(PYTHON_EXE) flow/eco_mark.py --image $(@:.png=_plain.png) --cells $(ECO_CELLS) --out $@
