# ============================================================================
# grd_engine_1200_spares.toml - sign-off configuration of release 2.1
# ============================================================================

include = ["signoff/grd_engine_1200.limits.toml", "signoff/grd_engine_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/g1200/design.json"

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
synth = "build/g1200/synth/grd_engine.v"
def   = "build/g1200s/backend/final.def"
gds   = "build/g1200s/backend/grd_engine.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 2.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/g1200/backend/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 and 1.x in the chip's floorplan with the same abstract outline and pins"
