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
