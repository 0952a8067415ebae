# ============================================================================
# grd_engine_1200_dropped.toml - sign-off configuration of release 2.2
# ============================================================================

include = ["signoff/grd_engine_1200.limits.toml", "signoff/grd_engine_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/g1200d/design.json"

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
synth = "build/g1200d/synth/grd_engine.v"
def   = "build/g1200d/backend/final.def"
gds   = "build/g1200d/backend/grd_engine.gds"

# ----------------------------------------------------------------------------
# Metal-only ECO on release 2.1
# ----------------------------------------------------------------------------

# V4 and the layers above carry the supply straps and the long routes, and a
# chip on 2.1's base takes 2.2 with new masks for M1 to M4 and V1 to V3 alone
[frozen]
start  = "build/g1200s/backend/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 2.2 connects the dropped flag on release 2.1's spare cells by wires and vias on M1 to M4 alone, and replaces 2.1, 2.0 and 1.x in the chip's floorplan with the same outline and pins"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Faults of the new logic, which the mutants of the whole design may miss
# ----------------------------------------------------------------------------

[[fault]]
name  = "dropped_no_clear"
build = "make dropped-sources DROP_FAULT=tests/cases/fault_dropped_no_clear.patch"
fails = "bench"

[[fault]]
name  = "dropped_one_kind"
build = "make dropped-sources DROP_FAULT=tests/cases/fault_dropped_one_kind.patch"
fails = "bench"

[[fault]]
name  = "dropped_clk_reset"
build = "make dropped-sources DROP_FAULT=tests/cases/fault_dropped_clk_reset.patch"
fails = "bench"

[[fault]]
name  = "dropped_late"
build = "make dropped-sources DROP_FAULT=tests/cases/fault_dropped_late.patch"
fails = "bench"

[[fault]]
name  = "dropped_saturation"
build = "make dropped-sources DROP_FAULT=tests/cases/fault_dropped_saturation.patch"
fails = "bench"

[[fault]]
name  = "dropped_ring_reset"
build = "make dropped-sources DROP_FAULT=tests/cases/fault_dropped_ring_reset.patch"
fails = "bench"
