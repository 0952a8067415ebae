# ============================================================================
# tb.mk - testbench builds and runs of grd_engine
# ============================================================================

# The simulator command lines come from tools/tools.mk. The two-state
# defaults serve a checkout without it. SIM_FOUR_STATE is a function of the
# timescale, LANES, the top and the sources, and has no default.
SIM_VERILATOR   ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4

TB_DIR         ?= build/tb
TB_DESIGN_JSON ?= design.json
TB_LANES       ?= 8
TB_TOP         := grd_tb

# Files and runs as the design file lists them, the macro models in macros/
# and a model of the kit's clock gate cell
TB_DESIGN      := python3 -c "import json; d = json.load(open('$(TB_DESIGN_JSON)')); print
TB_RTL_FILES   := $(shell $(TB_DESIGN)(' '.join(d['files']))")
TB_BENCH_FILES := $(shell $(TB_DESIGN)(' '.join(d['bench']['files']))")
TB_TIMESCALE   := $(shell $(TB_DESIGN)(d['bench']['timescale'])")
TB_PERIOD      := $(shell $(TB_DESIGN)(d['clocks'][0]['period_ns'])")
TB_PLUSARGS    ?=
TB_MACRO_FILES := $(wildcard macros/*.sv)
TB_CELL_FILES  := tb/cells/ICGx1_ASAP7_75t_SL.sv
TB_SOURCES      = $(TB_RTL_FILES) $(TB_MACRO_FILES) $(TB_CELL_FILES) $(TB_BENCH_FILES)

.PHONY: bench bench-lanes bench-four-state bench-table-check check-bench-cases

# ============================================================================
# Build
# ============================================================================

$(TB_DIR)/lanes_%/V$(TB_TOP): $(TB_RTL_FILES) $(TB_MACRO_FILES) $(TB_CELL_FILES) $(TB_BENCH_FILES) $(TB_DESIGN_JSON)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) $(VERILATOR_FLAGS) --timescale $(TB_TIMESCALE) -DGRD_LANES=$* \
	    --top-module $(TB_TOP) -Mdir $(@D) $(TB_SOURCES) > $(@D)/build.log 2>&1 \
	    || { tail -40 $(@D)/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# Every plusargs entry of design.json, with the clock period that sign-off
# appends; a run passes when its last line is BENCH PASS. TB_PLUSARGS adds
# arguments to every run for probes; the simulator takes the first of two
# equal plusargs, so a run's own seed stands before one added there.
define TB_RUN_ALL
	@$(TB_DESIGN)(*d['bench']['plusargs'], sep=chr(10))" | \
	{ failed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    log=$(1)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(2) $$args $(TB_PLUSARGS) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    result=$$(grep -v '^- ' $$log | tail -1); \
	    printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$result"; \
	    grep -h '^FIGURE' $$log || true; \
	    [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	  printf '%-24s %6.2f s  %d failed\n' "all runs" "$$total" "$$failed"; \
	  [ $$failed -eq 0 ]; }
endef

bench: $(TB_DIR)/lanes_$(TB_LANES)/V$(TB_TOP)
	$(call TB_RUN_ALL,$(TB_DIR)/lanes_$(TB_LANES),$<)

# The bench at every planned lane count, outside sign-off
bench-lanes: $(TB_DIR)/lanes_2/V$(TB_TOP) $(TB_DIR)/lanes_4/V$(TB_TOP) $(TB_DIR)/lanes_8/V$(TB_TOP)
	@status=0; \
	for lanes in 2 4 8; do \
	  echo "LANES = $$lanes"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench TB_LANES=$$lanes || status=1; \
	done; \
	exit $$status

# An asymmetric kernel must fail the phase-63 table check
bench-table-check: $(TB_DIR)/lanes_$(TB_LANES)/V$(TB_TOP)
	@$< +test=table_check +period_ns=$(TB_PERIOD) > $(TB_DIR)/lanes_$(TB_LANES)/table_check.log 2>&1; \
	if grep -v '^- ' $(TB_DIR)/lanes_$(TB_LANES)/table_check.log | tail -1 | grep -q '^BENCH FAIL'; then \
	  echo "table check rejects an asymmetric kernel"; \
	else \
	  echo "table check passed an asymmetric kernel"; exit 1; \
	fi

# ============================================================================
# Four-state runs
# ============================================================================

bench-four-state:
	$(if $(value SIM_FOUR_STATE),,$(error SIM_FOUR_STATE is not set; tools/tools.mk gives it))
	@mkdir -p $(TB_DIR)/four_state
	$(call TB_RUN_ALL,$(TB_DIR)/four_state,$(call SIM_FOUR_STATE,$(TB_TIMESCALE),$(TB_LANES),$(TB_TOP),$(TB_SOURCES)))

# ============================================================================
# Bad inputs of the testbench's own checks
# ============================================================================

# Each tests/cases/bench_*.patch breaks one check of the testbench in a
# scratch copy of the design file's tb/grd_env_pkg.sv, names in a line "# run:
# ARGS message: TEXT" the run that must then fail and a text of its messages,
# and in a line "# releases: ..." the releases whose bench and clk period it
# runs with (1.0 at 1 ns; 2.0 at 0.833 ns, where ring_clk drifts 4 ps a ring
# cycle). BENCH_CASE_RELEASE names the release of the design file read.
BENCH_CASES        := $(sort $(wildcard tests/cases/bench_*.patch))
BENCH_CASE_DIR     ?= $(TB_DIR)/cases
BENCH_CASE_RELEASE ?= 1.0
TB_ENV_FILE        := $(filter %tb/grd_env_pkg.sv,$(TB_BENCH_FILES))

check-bench-cases:
	@test -n "$(BENCH_CASES)" || { echo "no bench cases in tests/cases"; exit 1; }
	@test -n "$(TB_ENV_FILE)" || { echo "$(TB_DESIGN_JSON) lists no tb/grd_env_pkg.sv"; exit 1; }
	@count=0; \
	for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .patch); dir=$(BENCH_CASE_DIR)/$$name; \
	  run=$$(sed -n 's/^# run: \(.*\) message: .*/\1/p' $$case); \
	  message=$$(sed -n 's/^# run: .* message: //p' $$case); \
	  releases=$$(sed -n 's/^# releases: //p' $$case); \
	  [ -n "$$run" ] && [ -n "$$message" ] && [ -n "$$releases" ] \
	      || { echo "$$case names no run, no message or no release"; exit 1; }; \
	  case " $$releases " in *" $(BENCH_CASE_RELEASE) "*) ;; *) continue;; esac; \
	  rm -rf $$dir; mkdir -p $$dir/tb; cp $(TB_ENV_FILE) $$dir/tb/grd_env_pkg.sv; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d $$dir -i $(abspath $$case) \
	      > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "$$case does not apply"; exit 1; }; \
	  $(SIM_VERILATOR) $(VERILATOR_FLAGS) --timescale $(TB_TIMESCALE) -DGRD_LANES=$(TB_LANES) \
	      --top-module $(TB_TOP) -Mdir $$dir/obj $(patsubst $(TB_ENV_FILE),$$dir/tb/grd_env_pkg.sv,$(TB_SOURCES)) \
	      > $$dir/build.log 2>&1 || { tail -40 $$dir/build.log; exit 1; }; \
	  $$dir/obj/V$(TB_TOP) $$run +period_ns=$(TB_PERIOD) > $$dir/run.log 2>&1; \
	  result=$$(grep -v '^- ' $$dir/run.log | tail -1); \
	  case "$$result" in "BENCH FAIL"*) ;; *) echo "$$case: the run ended '$$result', not BENCH FAIL"; exit 1;; esac; \
	  found=$$(grep -F -m 1 -- "$$message" $$dir/run.log) || { echo "$$case: failed without '$$message'"; exit 1; }; \
	  echo "$$name, release $(BENCH_CASE_RELEASE), clk $(TB_PERIOD) ns: $$found"; \
	  grep -F -m 1 'ring_clk drifts' $$dir/run.log | sed 's/^/  /' || echo "  the run failed before it measured the clocks"; \
	  count=$$((count + 1)); \
	done; \
	[ $$count -gt 0 ] || { echo "no bench case names release $(BENCH_CASE_RELEASE)"; exit 1; }

# ============================================================================
# One-plane run
# ============================================================================

# One run of the bench, TB_ONE_PLANE_RUN, that must start a run whose first
# and last planes are equal, and pass. The design file's twelve runs, as
# many as sign-off allows, start no such run. TB_ONE_PLANE_BIN names the
# bench built, where a bad input builds its own.
TB_ONE_PLANE_RUN ?=
TB_ONE_PLANE_BIN ?= $(TB_DIR)/lanes_$(TB_LANES)/V$(TB_TOP)
TB_ONE_PLANE_LOG  = $(TB_DIR)/one_plane/run.log

.PHONY: bench-one-plane
bench-one-plane: $(TB_ONE_PLANE_BIN)
	@test -n "$(TB_ONE_PLANE_RUN)" || { echo "one-plane run: FAIL no run named"; exit 1; }
	@mkdir -p $(dir $(TB_ONE_PLANE_LOG))
	@$< $(TB_ONE_PLANE_RUN) +period_ns=$(TB_PERIOD) > $(TB_ONE_PLANE_LOG) 2>&1 || true; \
	result=$$(grep -v '^- ' $(TB_ONE_PLANE_LOG) | tail -1); \
	runs=$$(grep -c 'run started, planes [0-9]* to [0-9]*$$' $(TB_ONE_PLANE_LOG) || true); \
	single=$$(grep -m 1 -E 'run started, planes ([0-9]+) to \1$$' $(TB_ONE_PLANE_LOG) || true); \
	[ -n "$$single" ] || { echo "one-plane run $(TB_ONE_PLANE_RUN): FAIL it starts no run of one plane in its $$runs runs"; exit 1; }; \
	echo "one-plane run $(TB_ONE_PLANE_RUN): $$single, $$runs runs in all"; \
	[ "$$result" = "BENCH PASS" ] || { grep -m 3 -E '^(ERROR|BENCH FAIL)' $(TB_ONE_PLANE_LOG) || true; \
	    echo "one-plane run $(TB_ONE_PLANE_RUN): FAIL the run ended '$$result'"; exit 1; }; \
	grep -E 'grid beats \([0-9]+ planes\)' $(TB_ONE_PLANE_LOG) | sed 's/^\[[^]]*\] /  /' || true; \
	echo "one-plane run $(TB_ONE_PLANE_RUN): BENCH PASS"
