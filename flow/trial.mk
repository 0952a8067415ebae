# ============================================================================
# trial.mk - metal-only spare trial on release 2.1
# ============================================================================
# Included by the Makefile after spares.mk, whose folders and settings it takes.

TRIAL_DIR     := $(SPARE_DIR)/trial
TRIAL_CONFIG  := signoff/$(DESIGN)_1200_spares_trial.toml
TRIAL_SIGNOFF := $(BUILD)/signoff_trial
TRIAL_THREADS ?= 4

TRIAL_START_DB   := $(SPARE_DIR)/backend/final.odb
TRIAL_START_DEF  := $(SPARE_DIR)/backend/final.def
TRIAL_START_SPEF := $(SPARE_DIR)/backend/views/$(DESIGN)_SS.spef
TRIAL_STARTS     := $(TRIAL_START_DB) $(TRIAL_START_DEF) $(TRIAL_START_SPEF)

# ============================================================================
# Trial and its sign-off
# ============================================================================

# The trial runs in release 2.1's settings and takes its final database as
# built, so that a trial never rebuilds the released layout
TRIAL_MAKE = $(SPARE_MAKE) $(addprefix -o ,$(TRIAL_STARTS))

.PHONY: spare-trial spare-trial-layout
spare-trial: spare-trial-layout
	@mkdir -p $(TRIAL_DIR)/logs
	cat $(TRIAL_DIR)/reports/trial_summary.txt
	@status=0; \
	$(SIGNOFF) run $(TRIAL_CONFIG) --only frozen,slack -v -j $(TRIAL_THREADS) --out $(TRIAL_SIGNOFF) \
	    2>&1 | tee $(TRIAL_DIR)/logs/signoff.log || status=$$?; \
	echo "spare trial, SS setup slack in func mode:"; \
	grep -F ' setup/func/SS:' $(TRIAL_DIR)/logs/signoff.log || { echo "no SS setup slack in the sign-off log"; status=1; }; \
	exit $$status

spare-trial-layout:
	$(TRIAL_MAKE) $(TRIAL_DIR)/trial.def

# ============================================================================
# Trial stage, in the sub-make of release 2.1
# ============================================================================

ifeq ($(BACKEND_DIR),$(SPARE_DIR)/backend)

$(TRIAL_DIR)/trial.hash: FORCE
	@for file in $(TRIAL_STARTS); do \
	    test -f $$file || { echo "$$file is missing: make spare-layout builds release 2.1"; exit 1; }; \
	done
	$(call update_hash,$(BACKEND_COMMON) flow/trial.mk flow/spare_trial.tcl $(TRIAL_STARTS))

$(TRIAL_DIR)/trial.odb $(TRIAL_DIR)/trial.def &: $(TRIAL_DIR)/trial.hash
	@mkdir -p $(TRIAL_DIR)/logs
	BACKEND_BUILD=$(TRIAL_DIR) TRIAL_START_DB=$(TRIAL_START_DB) TRIAL_START_SPEF=$(TRIAL_START_SPEF) \
	    TRIAL_THREADS=$(TRIAL_THREADS) $(PNR) -exit -no_splash flow/spare_trial.tcl 2>&1 | tee $(TRIAL_DIR)/logs/trial.log

endif
