# ============================================================================
# grd_engine_1200_spares_trial.toml - sign-off of the metal-only spare trial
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

# The netlist of release 2.1, since the trial changes wiring only
[files]
synth = "build/g1200/synth/grd_engine.v"
def   = "build/g1200s/trial/trial.def"

# ----------------------------------------------------------------------------
# Metal-only change on release 2.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/g1200s/backend/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the trial wires the spare buffer of the tready cluster ahead of the skid clock gate enable on the routed release 2.1, by metal and vias alone"
