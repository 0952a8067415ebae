# ============================================================================
# grd_engine_drop_clear.toml - sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/grd_engine.limits.toml", "signoff/grd_engine_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/eco/src/design.json"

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

# The patched synthesis builds the next state of u_ring.drop_count and
# u_ring.ring_out_data from 222 cells, the fan-in cones of their D pins up to
# registers and ports (make eco-bound). Placing those cones anew is the
# largest patch that the change can need.
[[goal]]
figure = "cells_added"
max    = 222

# ----------------------------------------------------------------------------
# Faults of the new logic, which the mutants of the whole design may miss
# ----------------------------------------------------------------------------

[[fault]]
name  = "eco_no_clear"
build = "make eco-sources ECO_FAULT=tests/cases/fault_eco_no_clear.patch"
fails = "bench"

[[fault]]
name  = "eco_clk_reset_first"
build = "make eco-sources ECO_FAULT=tests/cases/fault_eco_clk_reset_first.patch"
fails = "bench"

[[fault]]
name  = "eco_data_kept"
build = "make eco-sources ECO_FAULT=tests/cases/fault_eco_data_kept.patch"
fails = "bench"
