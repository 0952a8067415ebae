# ============================================================================
# grd_engine.toml - sign-off configuration of grd_engine
# ============================================================================

include = ["signoff/grd_engine.limits.toml", "signoff/grd_engine_sources.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/grd_engine.v"
def   = "build/backend/final.def"
gds   = "build/backend/grd_engine.gds"

# The seven-layer technology LEF, derived from the kit by tech/derive_stack.tcl
[platform]
lef = ["build/tech/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
       "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds"]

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
# Macros: the kit's LEF, power views without the placeholder power, own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "build/tech/lib/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "build/tech/lib/fakeram7_64x28.lib" }
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "build/tech/lib/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan, added after the RTL
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Corners, extracted with the rules of the seven-layer stack
# ----------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"
rc   = "max"
rcx  = "build/tech/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"
rcx  = "build/tech/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"
rcx  = "build/tech/rcx_patterns.rules"
