# ============================================================================
# grd_engine_setup.toml - sign-off setup shared by every release of grd_engine
# ============================================================================

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sample_tdata[81]", "sample_tdata[82]", "sample_tdata[83]", "sample_tdata[84]", "sample_tdata[85]",
          "sample_tdata[86]", "sample_tdata[87]", "sample_tdata[88]", "sample_tdata[89]", "sample_tdata[90]",
          "sample_tdata[91]", "sample_tdata[92]", "sample_tdata[93]", "sample_tdata[94]", "sample_tdata[95]",
          "sample_tdata[96]", "sample_tdata[97]", "sample_tdata[98]", "sample_tdata[99]", "sample_tdata[100]",
          "sample_tdata[101]", "sample_tdata[102]", "sample_tdata[103]", "sample_tdata[104]", "sample_tdata[105]",
          "sample_tdata[106]", "sample_tdata[107]", "sample_tdata[108]", "sample_tdata[109]", "sample_tdata[110]",
          "sample_tdata[111]", "sample_tdata[112]", "sample_tdata[113]", "sample_tdata[114]", "sample_tdata[115]",
          "sample_tdata[116]", "sample_tdata[117]", "sample_tdata[118]", "sample_tdata[119]", "sample_tdata[120]",
          "sample_tdata[121]", "sample_tdata[122]", "sample_tdata[123]", "sample_tdata[124]", "sample_tdata[125]",
          "sample_tdata[126]", "sample_tdata[127]"]
reason = "bits 127 to 81 of a sample beat are reserved and ignored by the interface description"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.command_ack", "u_control.snapshot_ack", "u_ring.command_req", "u_ring.snapshot_req"]
reason = "request and acknowledge of the command and snapshot handshakes, each through grd_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_sync.first_stage"]
reason = "ring-domain reset, synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.first_stage", "u_ring.u_clk_reset_sync.first_stage"]
reason = "clk-domain reset, synchronized into clk as the reset and into ring_clk as a signal for CLK_RESET"

[[crossing]]
scheme = "qualified"
from   = ["u_control.snapshot"]
to     = ["u_ring.copy"]
reason = "held by the clk domain from its acknowledge until the next request; the ring takes it when the synchronized acknowledge equals the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.command_data", "u_ring.command_kind"]
reason = "held unchanged by the ring domain while the request is high; the clk domain takes it on the synchronized request"
