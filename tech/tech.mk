# ============================================================================
# tech.mk - seven-layer technology and macro power views
# ============================================================================

BUILD        ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
TECH_DIR     ?= $(BUILD)/tech
TCLSH        ?= tclsh

# ----------------------------------------------------------------------------
# Views without M8, M9 and their vias
# ----------------------------------------------------------------------------

# TECH_DIR also serves as PLATFORM_DIR for the stock flow, since the kit's
# other files are linked into it.
DERIVED_TECH_LEF  = $(TECH_DIR)/lef/asap7_tech_1x_201209.lef
DERIVED_SET_RC    = $(TECH_DIR)/setRC.tcl
DERIVED_TRACKS    = $(TECH_DIR)/openRoad/make_tracks.tcl
DERIVED_RCX_RULES = $(TECH_DIR)/rcx_patterns.rules
DERIVED_LYT       = $(TECH_DIR)/KLayout/asap7.lyt
DERIVED_LYP       = $(TECH_DIR)/KLayout/asap7.lyp
DERIVED_REMOVED   = $(TECH_DIR)/removed_layers.txt

DERIVED_STACK = $(DERIVED_TECH_LEF) $(DERIVED_SET_RC) $(DERIVED_TRACKS) \
                $(DERIVED_RCX_RULES) $(DERIVED_LYT) $(DERIVED_LYP) $(DERIVED_REMOVED)

KIT_STACK = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/setRC.tcl \
            $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
            $(PLATFORM_DIR)/rcx_patterns.rules \
            $(PLATFORM_DIR)/KLayout/asap7.lyt \
            $(PLATFORM_DIR)/KLayout/asap7.lyp

$(DERIVED_STACK) &: tech/derive_stack.tcl $(KIT_STACK)
	$(TCLSH) tech/derive_stack.tcl -platform $(PLATFORM_DIR) -out $(TECH_DIR)

# ----------------------------------------------------------------------------
# Macro Liberty for power
# ----------------------------------------------------------------------------

TECH_MACROS        = fakeregfile_128x64 fakeram7_64x28 fakeregfile_32x46
DERIVED_MACRO_LIBS = $(TECH_MACROS:%=$(TECH_DIR)/lib/%.lib)

$(TECH_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib tech/derive_macro_lib.tcl
	$(TCLSH) tech/derive_macro_lib.tcl $< $@

.PHONY: tech
tech: $(DERIVED_STACK) $(DERIVED_MACRO_LIBS)
