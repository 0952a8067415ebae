# ============================================================================
# grd_engine_1200_masked.toml - sign-off configuration of release 3.2
# ============================================================================

include = ["signoff/grd_engine_1200_compact.limits.toml", "signoff/grd_engine_compact_sources.toml",
           "signoff/grd_engine_setup.toml"]
design  = "build/g1200m/design.json"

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
synth = "build/g1200m/synth/grd_engine.v"
def   = "build/g1200m/backend/final.def"
gds   = "build/g1200m/backend/grd_engine.gds"

# ----------------------------------------------------------------------------
# Metal-only ECO on release 3.0
# ----------------------------------------------------------------------------

# V4 and the layers above carry the supply straps and the long routes, and a
# chip on 3.0's base takes 3.2 with new masks for M1 to M4 and V1 to V3 alone
[frozen]
start  = "build/g1200c/backend/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "release 3.2 masks the copy's flags in a clk reset with release 3.0's spare cells, joined by wires and vias on M1 to M4 alone, and replaces 3.0 in the chip's floorplan with the same outline and pins"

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
name  = "masked_status_unmasked"
build = "make masked-sources MASK_FAULT=tests/cases/fault_masked_status.patch"
fails = "bench"

[[fault]]
name  = "masked_running"
build = "make masked-sources MASK_FAULT=tests/cases/fault_masked_running.patch"
fails = "bench"

[[fault]]
name  = "masked_stopping"
build = "make masked-sources MASK_FAULT=tests/cases/fault_masked_stopping.patch"
fails = "bench"

[[fault]]
name  = "masked_ready"
build = "make masked-sources MASK_FAULT=tests/cases/fault_masked_ready.patch"
fails = "bench"

[[fault]]
name  = "masked_late"
build = "make masked-sources MASK_FAULT=tests/cases/fault_masked_late.patch"
fails = "bench"
