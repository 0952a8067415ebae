# ============================================================================
# grd_engine_1200_lp.toml - sign-off configuration of release 3.1
# ============================================================================

include = ["signoff/grd_engine_1200_lp.limits.toml", "signoff/grd_engine_compact_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/g1200lp/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grd_engine_1200_func.sdc"]

# Scan shift runs at 200 MHz in every grade
[[mode]]
name = "shift"
sdc  = ["constraints/grd_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/g1200lp/synth/grd_engine.v"
def   = "build/g1200lp/backend/final.def"
gds   = "build/g1200lp/backend/grd_engine.gds"

# ----------------------------------------------------------------------------
# Ports, pins and outline of release 3.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/g1200c/backend/final.def"
keep   = ["ports", "pins", "outline"]
reason = "release 3.1 is a drop-in for release 3.0, so the chip swaps the engine's views and nothing else: its ports, every pin shape and place, and the die and core stay those of 3.0's final layout, while its cells and wiring are laid out afresh"

# ----------------------------------------------------------------------------
# One more run of the bench
# ----------------------------------------------------------------------------

# The design file holds the twelve runs that a bench may have, and none of
# them starts a run whose first and last planes are equal. The random test at
# seed 3 takes planes 157 to 166, 156 to 156 and 129 to 130 in its three
# runs; it is the first seed past the design file's two whose runs include
# one of one plane. make lp-bench-one-plane runs it on its own.
[[extra_bench]]
top       = "grd_tb"
files     = ["build/g1200m/src/model/grd_model_pkg.sv", "build/g1200m/src/tb/grd_stimulus_pkg.sv",
             "build/g1200m/src/tb/grd_tb_if.sv", "build/g1200m/src/tb/grd_env_pkg.sv",
             "build/g1200m/src/tb/grd_tb.sv"]
timescale = "1ns/100fs"
plusargs  = ["+test=random +seed=3"]

# ----------------------------------------------------------------------------
# Faults of the ring's masked copy, which release 3.1 takes from release
# 3.2's sources and which the mutants of the whole design may miss
# ----------------------------------------------------------------------------

[[fault]]
name  = "masked_status_unmasked"
build = "make lp-sources MASK_FAULT=tests/cases/fault_masked_status.patch"
fails = "bench"

[[fault]]
name  = "masked_running"
build = "make lp-sources MASK_FAULT=tests/cases/fault_masked_running.patch"
fails = "bench"

[[fault]]
name  = "masked_stopping"
build = "make lp-sources MASK_FAULT=tests/cases/fault_masked_stopping.patch"
fails = "bench"

[[fault]]
name  = "masked_ready"
build = "make lp-sources MASK_FAULT=tests/cases/fault_masked_ready.patch"
fails = "bench"

[[fault]]
name  = "masked_late"
build = "make lp-sources MASK_FAULT=tests/cases/fault_masked_late.patch"
fails = "bench"

# A run of one plane that starts with its planes done retires nothing, and
# only the extra run above shows it
[[fault]]
name    = "lp_one_plane"
patch   = "tests/cases/fault_lp_one_plane.patch"
command = "make lp-bench-one-plane"
says    = "FAIL the run ended 'BENCH FAIL"
