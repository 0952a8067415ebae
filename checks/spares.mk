# ============================================================================
# spares.mk - spare cell checks of a release with spares
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Layouts that must hold the spares; CI passes placed alone
SPARE_CHECK_STAGES ?= placed cts route final
SPARE_LIST         ?= $(FLOW_DIR)/reports/spares.tsv
SPARE_CASES_DIR    ?= $(FLOW_DIR)/spare_cases
SPARE_FLOORPLAN_LOG = $(dir $(FLOORPLAN_START_DEF))logs/floorplan.log

# Spares that a metal-only ECO took into use, with the net of each pin. It
# stays empty while every spare is tied.
SPARE_USED_LIST    ?=

# Runs one check script on the database of every stage, in the stage's own
# folder, and fails at the end if any failed or a database is missing
define spare_stage_checks
	test -n "$(strip $(SPARE_CHECK_STAGES))" || { echo "$(2): FAIL no stage to check"; exit 1; }
	@failed=""; \
	for stage in $(SPARE_CHECK_STAGES); do \
	    case $$stage in \
	        placed)          dir=$(FLOW_DIR) ;; \
	        cts|route|final) dir=$(BACKEND_DIR) ;; \
	        *)               echo "$(2): FAIL unknown stage $$stage"; exit 1 ;; \
	    esac; \
	    mkdir -p $$dir/logs; \
	    log=$$dir/logs/$(2)_$$stage.log; \
	    if [ ! -r $$dir/$$stage.odb ]; then \
	        echo "$(2): FAIL no $$stage database $$dir/$$stage.odb" | tee $$log; \
	        failed="$$failed $$stage"; \
	        continue; \
	    fi; \
	    $(1) SPARE_CHECK_DB=$$dir/$$stage.odb $(PNR) -exit -no_splash checks/$(2).tcl 2>&1 | tee $$log \
	        || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): FAIL on$$failed"; exit 1; fi; \
	echo "$(2): PASS on $(SPARE_CHECK_STAGES)"
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-spares check-spares-distance check-spares-area check-spares-cases

# Every listed spare in place, of its cell, tied and unloaded, or on the nets
# that the used list gives
check-spares:
	test -r $(SPARE_LIST) || { echo "check_spares: FAIL no reference list $(SPARE_LIST)"; exit 1; }
	$(call spare_stage_checks,SPARE_CHECK_LIST=$(SPARE_LIST) SPARE_CHECK_USED=$(SPARE_USED_LIST),check_spares)

# Every standard cell within reach of a cluster
check-spares-distance:
	$(call spare_stage_checks,,check_spares_distance)

# Spare area, and utilization with and without the spares
check-spares-area: $(FLOW_DIR)/placed.odb
	@mkdir -p $(FLOW_DIR)/logs
	SPARE_CHECK_DB=$(FLOW_DIR)/placed.odb SPARE_CHECK_START_DEF=$(FLOORPLAN_START_DEF) \
	    SPARE_CHECK_FLOORPLAN_LOG=$(SPARE_FLOORPLAN_LOG) \
	    $(PNR) -exit -no_splash checks/check_spares_area.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_spares_area.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case names the check that must fail on it and a line of that
# failure. A generator copies the placed layout, or the final one where the
# case says '# Stage: final' (the clock case always), and such a case runs
# only when the final stage is checked. A case that needs the used list runs
# only where SPARE_USED_LIST names one. A release that is checked on its final
# layout alone names its own cases and inputs.
SPARE_CASES       ?= $(sort $(wildcard tests/cases/spares_*.tcl tests/cases/scan_spare_*.tcl))
SPARE_CASE_INPUTS ?= $(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def

SPARE_CHECK_SCAN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan

check-spares-cases: $(SPARE_CASE_INPUTS)
	@mkdir -p $(SPARE_CASES_DIR) $(FLOW_DIR)/logs
	@test -n "$(SPARE_CASES)" || { echo "check-spares-cases: FAIL no bad spare inputs in tests/cases"; exit 1; }
	@{ ran=0; left=0; \
	for file in $(SPARE_CASES); do \
	    name=$$(basename $$file .tcl); \
	    kind=$$(sed -n 's/^# Check: //p' $$file); \
	    expected=$$(sed -n 's/^# Expected miss: //p' $$file); \
	    stage=$$(sed -n 's/^# Stage: //p' $$file); \
	    needs=$$(sed -n 's/^# Needs: //p' $$file); \
	    test -n "$$kind" -a -n "$$expected" || { echo "$$name: FAIL no check or expected miss named"; exit 1; }; \
	    if [ $$kind = clock ]; then stage=final; fi; \
	    case $${stage:-placed} in \
	        placed) input=$(FLOW_DIR)/placed ;; \
	        final)  input=$(BACKEND_DIR)/final ;; \
	        *)      echo "$$name: FAIL unknown stage $$stage"; exit 1 ;; \
	    esac; \
	    if [ "$$stage" = final ] && [[ " $(SPARE_CHECK_STAGES) " != *" final "* ]]; then \
	        echo "$$name: not run, the final stage is not among SPARE_CHECK_STAGES"; left=$$((left + 1)); continue; \
	    fi; \
	    case "$$needs" in \
	        "") ;; \
	        SPARE_USED_LIST) \
	            if [ -z "$(SPARE_USED_LIST)" ]; then \
	                echo "$$name: not run, SPARE_USED_LIST names no used list"; left=$$((left + 1)); continue; \
	            fi; \
	            test -r "$(SPARE_USED_LIST)" || { echo "$$name: FAIL no used list $(SPARE_USED_LIST)"; exit 1; } ;; \
	        *) \
	            echo "$$name: FAIL unknown need $$needs"; exit 1 ;; \
	    esac; \
	    out=$(SPARE_CASES_DIR)/$$name; \
	    log=$$out.log; \
	    case $$kind in \
	        floorplan)        input=$$input.def ;; \
	        scan|scan-report) input= ;; \
	        *)                input=$$input.odb ;; \
	    esac; \
	    if [ -n "$$input" ] && [ ! -r $$input ]; then echo "$$name: FAIL no $${stage:-placed} layout $$input"; exit 1; fi; \
	    case $$kind in \
	    inventory|distance|area) \
	        CASE_IN=$$input CASE_OUT=$$out.odb CASE_USED=$(SPARE_USED_LIST) \
	            $(PNR) -exit -no_splash $$file > $$out.make.log 2>&1 || { echo "$$name: FAIL the generator failed"; exit 1; }; \
	        script=check_spares; \
	        if [ $$kind != inventory ]; then script=check_spares_$$kind; fi; \
	        bad=0; \
	        SPARE_CHECK_DB=$$out.odb SPARE_CHECK_LIST=$(SPARE_LIST) SPARE_CHECK_USED=$(SPARE_USED_LIST) \
	            SPARE_CHECK_START_DEF=$(FLOORPLAN_START_DEF) SPARE_CHECK_FLOORPLAN_LOG=$(SPARE_FLOORPLAN_LOG) \
	            $(PNR) -exit -no_splash checks/$$script.tcl > $$log 2>&1 || bad=1 ;; \
	    report) \
	        rm -rf $$out; \
	        mkdir -p $$out; \
	        CASE_IN=$$input CASE_OUT=$$out/placed.odb \
	            $(PNR) -exit -no_splash $$file > $$out.make.log 2>&1 || { echo "$$name: FAIL the generator failed"; exit 1; }; \
	        bad=0; \
	        FLOW_BUILD=$$out $(PNR) -exit -no_splash flow/report_placed.tcl > $$log 2>&1 || bad=1 ;; \
	    floorplan) \
	        CASE_IN=$$input CASE_OUT=$$out.def \
	            $(PNR) -exit -no_splash $$file > $$out.make.log 2>&1 || { echo "$$name: FAIL the generator failed"; exit 1; }; \
	        bad=0; \
	        $(CHECK_FLOORPLAN_ENV) CHECK_DEF=$$out.def \
	            $(PNR) -exit -no_splash checks/check_floorplan.tcl > $$log 2>&1 || bad=1 ;; \
	    clock) \
	        CASE_IN=$$input CASE_OUT=$$out.odb \
	            $(PNR) -exit -no_splash $$file > $$out.make.log 2>&1 || { echo "$$name: FAIL the generator failed"; exit 1; }; \
	        bad=0; \
	        CLOCK_CHECK_DB=$$out.odb CLOCK_CHECK_SPEF=$(VIEW_DIR)/$(DESIGN)_SS.spef \
	            $(PNR) -exit -no_splash checks/check_clock.tcl > $$log 2>&1 || bad=1 ;; \
	    scan) \
	        $(TCLSH) $$file $(SCAN_NETLIST) $$out.v > $$out.make.log 2>&1 || { echo "$$name: FAIL the generator failed"; exit 1; }; \
	        bad=0; \
	        $(SPARE_CHECK_SCAN) SCAN_NETLIST=$$out.v SCAN_RUN=$$out > $$log 2>&1 || bad=1 ;; \
	    scan-report) \
	        $(TCLSH) $$file $(SCAN_REPORT) $$out.txt > $$out.make.log 2>&1 || { echo "$$name: FAIL the generator failed"; exit 1; }; \
	        bad=0; \
	        $(SPARE_CHECK_SCAN) SCAN_REPORT=$$out.txt SCAN_RUN=$$out > $$log 2>&1 || bad=1 ;; \
	    *) \
	        echo "$$name: FAIL unknown check $$kind"; exit 1 ;; \
	    esac; \
	    if [ $$bad = 0 ]; then echo "$$name: FAIL the $$kind check passed a bad input"; exit 1; fi; \
	    grep -qF -- "$$expected" $$log || { echo "$$name: FAIL the $$kind check failed, but not with '$$expected'"; exit 1; }; \
	    echo "$$name: the $$kind check fails with '$$expected', as it must"; \
	    ran=$$((ran + 1)); \
	done; \
	echo "check-spares-cases: $$ran bad inputs fail as they must, $$left not run"; } 2>&1 | tee $(FLOW_DIR)/logs/check_spares_cases.log
