# ============================================================================
# grd_engine_drop_clear.toml - sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/grd_engine.limits.toml", "signoff/grd_engine_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/eco/src/design.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/synth/grd_engine.v"
def   = "build/eco/backend/final.def"
gds   = "build/eco/backend/grd_engine.gds"

# ----------------------------------------------------------------------------
# ECO on the routed layout of release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/backend/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the clear of DROP_COUNT as new cells on the routed 1.0 layout"

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
