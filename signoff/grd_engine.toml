# ============================================================================
# grd_engine.toml - sign-off configuration of grd_engine, release 1.0
# ============================================================================

include = ["signoff/grd_engine.limits.toml", "signoff/grd_engine_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grd_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/grd_engine.v"
def   = "build/backend/final.def"
gds   = "build/backend/grd_engine.gds"
