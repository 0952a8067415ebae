# ============================================================================
# settings.tcl - layout settings of grd_engine, by stage
# ============================================================================
# Paths come from flow/flow.mk through the environment.

foreach name {FLOW_BUILD FLOW_NETLIST PLATFORM_DIR TECH_LEF SET_RC_TCL MACRO_LIB_DIR SDC_FUNC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "settings: environment variable $name is not set"
    }
}

# ============================================================================
# Design and libraries
# ============================================================================

set design                grd_engine
set flow_dir              [file dirname [file normalize [info script]]]
set build_dir             $::env(FLOW_BUILD)
set platform_dir          $::env(PLATFORM_DIR)
set tech_lef              $::env(TECH_LEF)
set rc_script             $::env(SET_RC_TCL)
set macro_lib_dir         $::env(MACRO_LIB_DIR)
set netlist               $::env(FLOW_NETLIST)
set sdc_func              $::env(SDC_FUNC)
set thread_count          8

set cell_vts              {L SL R}
set cell_lefs             {}
foreach vt $cell_vts {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters         {fakeregfile_128x64 fakeram7_64x28 fakeregfile_32x46}
set macro_lefs            {}
foreach macro $macro_masters {
    lappend macro_lefs $platform_dir/lef/$macro.lef
}

set lib_corner            SS
set lib_vts               {LVT SLVT RVT}

# Cells that no step may add: the platform's weak and odd sizes, clock
# gates (placed only on purpose), Q flops without a scan twin, and RVT
set dont_use_cells        {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_R}

set power_net             VDD
set ground_net            VSS
set top_layer             M7

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization      0.52
set utilization_tolerance 0.005
set die_aspect            2.0
set site_name             asap7sc7p5t
set core_margin           1.08

# The outline is frozen with the RTL: 392 rows of 3,960 sites, a die of
# 216 x 108 um. The floorplan then only checks that it still meets the
# utilization above.
set frozen_rows           392
set frozen_sites          3960

# Routing tracks of the seven layers: x offset, x pitch, y offset, y pitch
set track_plan {
    M1  {0.009 0.036 0.009 0.036}
    M3  {0.009 0.036 0.009 0.036}
    M4  {0.009 0.036 0.012 0.048}
    M5  {0.012 0.048 0.012 0.048}
    M6  {0.012 0.048 0.016 0.064}
    M7  {0.016 0.064 0.016 0.064}
}

# M2 has seven tracks in each double row: x offset, x pitch and y pitch
set m2_track_offsets      {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set m2_track_pitch        {0.009 0.036 0.270}

# The tap rule is 30 um
set tap_master            TAPCELL_ASAP7_75t_L
set tap_distance          25.0

# Rows stop this far from every macro edge, which keeps its M4 pins reachable
set macro_halo            0.54

# Stacked macro pairs stand apart by two halos. Abutted, a pin near the
# shared edge is within spacing of the other macro's obstruction.
set macro_gap             1.08

# Hold repair puts about five buffers before every register-driven macro
# input, and channels beside the pins are filled to channel_fill
set hold_per_input        5
set hold_master           BUFx2_ASAP7_75t_L
set register_master       SDFHx1_ASAP7_75t_L
set channel_fill          0.70

# The slab block and the retire column take the density of the die outside
# the west band (rest) or of the whole die (die)
set slab_fill_basis       rest

# Units by instance name; the bands are sized from their cell area. The ring
# band holds the clk-domain control and both reset synchronizers, and the
# lanes band the footprint walker that feeds the lanes.
set unit_patterns {
    fifo    {u_input_fifo.*}
    kernel  {u_kernel_eval.*}
    ring    {u_ring.* u_control.* u_reset_sync.* u_ring_reset_sync.*}
    lanes   {g_lane* u_footprint.*}
    slab    {u_slab.*}
    retire  {u_retire.*}
}
set west_units            {fifo kernel ring}

set slab_master           fakeregfile_128x64
set table_master          fakeram7_64x28
set fifo_master           fakeregfile_32x46
set slab_columns          8

# Pin plan: edge, layers and port patterns
set pin_plan {
    west  {M4 M6} {sample_*}
    east  {M4 M6} {grid_*}
    south {M5 M7} {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
    north {M5 M7} {scan_en scan_in* scan_out*}
}
set clock_pin             clk
set clock_pin_layer       M7
set clock_pin_inset       2.0
set pin_corner_keepout    1.0

# Pins follow the plan above unless they are copied from another layout,
# with their shapes (copy) or in their order along each edge (scale)
set pin_source_def        ""
set pin_source_mode       copy

# ============================================================================
# Power grid
# ============================================================================

set rail_width            0.018

# Straps: width, spacing from the VSS to the VDD strap, pitch and offset
#
# The grid is fed only at the M7 strap ends on the north and south edges, so
# the current flows along the vertical M7 and M5 straps. For an even load on
# a 2:1 die the drop at the middle is I / (16 g), where g is the width share
# of one net's vertical straps over their sheet resistance (about 0.4 ohm).
# At 45 mW (71 mA) the M7 pairs below give g = 0.44 and the M5 pairs 0.09,
# about 8 mV of the 18.9 mV budget, and leave the rails and vias the rest.
# Each M7 pitch keeps two gaps of 0.52 um (six free tracks) for the clock
# trunk and signals, and each M6 pitch about 70 of its 84 tracks. M5, M6
# and M7 take the widths of the kit's wide power vias, whose cuts span the
# whole strap as the deck asks of V4 and V6.
set strap_plan {
    M5  {0.216 0.072  5.400 0.300}
    M6  {0.288 0.096  5.400 0.513}
    M7  {0.288 0.522  1.620 1.500}
}

# The V6 bars of the wide power via stand 34 nm apart by default, where the
# deck asks 45; the first pitch keeps them to one bar across each strap
set m6_m7_cut_pitch       {0.34 0.08}

# ============================================================================
# Scan
# ============================================================================

# Scan twin of each flop; a Q flop takes the QN twin and an inverter
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_twins_inverted {
    DFFHQx4  SDFHx4
    DFFLQx4  SDFLx4
}
set scan_inverter         INVx2_ASAP7_75t_L
set scan_enable           scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_out_buffer       BUFx2_ASAP7_75t_L

# Chains 0 to 6 on clk and chain 7 on ring_clk
set chain_clocks          {clk clk clk clk clk clk clk ring_clk}

# Synchronizer flops, found by the name of their wrapper instance
set sync_patterns         {*sync*}

# Chains run in serpentine bands of this height, in um
set chain_band            2.16

# ============================================================================
# Placement
# ============================================================================

set signal_layers         M2-M7
set clock_layers          M4-M7
set place_density         0.65

# ============================================================================
# Speed grade
# ============================================================================

# A grade overrides the settings above in a file of its own
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $flow_dir/settings_$::env(FLOW_GRADE).tcl
}
