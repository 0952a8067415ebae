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
