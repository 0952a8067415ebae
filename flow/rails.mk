# ============================================================================
# rails.mk - follow-pin rails in the macro channels
# ============================================================================
# Included by the Makefile after compact.mk, whose release folders it reads.

RAIL_DIR   := $(BUILD)/rails
RAIL_DEFS  := 3.0=$(COMPACT_DIR)/backend/final.def 3.1=$(LP_DIR)/backend/final.def
RAIL_LEFS   = $(TECH_DIR)/lef/asap7_tech_1x_201209.lef $(MACRO_LEF_FILES)
RAIL_KINDS := fakeregfile_128x64=slab fakeram7_64x28=table fakeregfile_32x46=fifo
RAIL_CASES := $(sort $(wildcard tests/cases/rails_*.def))

RAIL_CHANNELS = $(PYTHON_EXE) flow/rail_channels.py $(RAIL_LEFS:%=--lef %) $(RAIL_KINDS:%=--kind %)

# ============================================================================
# Rails of the routed releases
# ============================================================================

.PHONY: rail-channels rail-channels-2.1 check-rail-channels-cases

rail-channels: $(RAIL_DIR)/rail_channels.txt

# Release 2.1's rails, beside 3.0's, in a folder of their own
rail-channels-2.1: flow/rail_channels.py
	@mkdir -p $(RAIL_DIR)/2.1
	$(RAIL_CHANNELS) --design 2.1=$(SPARE_DIR)/backend/final.def --design 3.0=$(COMPACT_DIR)/backend/final.def \
	    --out-dir $(RAIL_DIR)/2.1 > $(RAIL_DIR)/2.1/rail_channels.log
	cat $(RAIL_DIR)/2.1/rail_channels.txt

# The routed DEFs and the derived tech LEF are read as they are and never
# rebuilt here, since a rebuild would touch the released layouts. The script
# stops on a file that is missing.
$(RAIL_DIR)/rail_channels.txt: flow/rail_channels.py $(foreach item,$(RAIL_DEFS),$(lastword $(subst =, ,$(item))))
	@mkdir -p $(RAIL_DIR)
	$(RAIL_CHANNELS) $(RAIL_DEFS:%=--design %) --out-dir $(RAIL_DIR) > $(RAIL_DIR)/rail_channels.log
	cat $@

# ============================================================================
# Bad inputs
# ============================================================================

# Each case must stop the script with the message that its file names
check-rail-channels-cases: flow/rail_channels.py
	@mkdir -p $(RAIL_DIR)/cases
	@test -n "$(RAIL_CASES)" || { echo "check-rail-channels-cases: FAIL no bad rail inputs in tests/cases"; exit 1; }
	@for case in $(RAIL_CASES); do \
	    name=$$(basename $$case .def); \
	    expected=$$(sed -n 's/^# The check fails with: //p' $$case); \
	    test -n "$$expected" || { echo "$$name: FAIL the case names no expected failure"; exit 1; }; \
	    if $(RAIL_CHANNELS) --design $$name=$$case --out-dir $(RAIL_DIR)/cases > $(RAIL_DIR)/cases/$$name.log 2>&1; then \
	        echo "$$name: FAIL the script passed a bad input"; exit 1; \
	    fi; \
	    grep -F "rail_channels: ERROR $$case: $$expected" $(RAIL_DIR)/cases/$$name.log \
	        || { cat $(RAIL_DIR)/cases/$$name.log; echo "$$name: FAIL the script stopped, but not on '$$expected'"; exit 1; }; \
	    echo "$$name: fails on '$$expected', as it must"; \
	done
