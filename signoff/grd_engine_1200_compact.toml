# ============================================================================
# grd_engine_1200_compact.toml - sign-off configuration of release 3.0
# ============================================================================

include = ["signoff/grd_engine_1200_compact.limits.toml", "signoff/grd_engine_compact_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/g1200c/design.json"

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
synth = "build/g1200c/synth/grd_engine.v"
def   = "build/g1200c/backend/final.def"
gds   = "build/g1200c/backend/grd_engine.gds"

# ----------------------------------------------------------------------------
# Ports of release 1.0 in a smaller outline
# ----------------------------------------------------------------------------

[frozen]
start  = "build/backend/final.def"
keep   = ["ports", "pin_order"]
reason = "release 3.0 is laid out afresh in a smaller outline, so the die, the pin shapes' places and every cell change; the chip's routes keep their topology because every port stays on its edge in release 1.0's order"
