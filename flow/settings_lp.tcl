# ============================================================================
# settings_lp.tcl - layout settings of release 3.1, power recovery
# ============================================================================
# Sourced at the end of settings.tcl. Release 3.0's values come first, and
# each value below adds to them or replaces one.

source $flow_dir/settings_compact.tcl

# ============================================================================
# Design and libraries
# ============================================================================

# The make call of the release gives the thread count of its stages
if {[info exists ::env(LP_THREADS)] && $::env(LP_THREADS) ne ""} {
    set thread_count      $::env(LP_THREADS)
}

# ============================================================================
# Floorplan
# ============================================================================

# Every macro stands where it stands in release 3.0's layout, so the bands and
# channels are 3.0's, which the cell areas alone would shift by a few sites
set macro_source_def      $::env(LP_MACRO_DEF)

# ============================================================================
# Power grid
# ============================================================================

# Each end of a follow-pin rail segment that a macro or its halo cuts gets a
# via stack from M5 within rail_end_reach. Where an M5 strap crosses in the
# halo the rail is lengthened to it, else a short M5 strap is added just
# inside the channel edge, held rail_end_clearance off other M5 shapes and
# run to the M6 straps of its net. A stack in the halo keeps
# rail_end_macro_gap from the macro, whose M4 pins the halo keeps reachable.
set rail_end_reach        0.5
set rail_end_clearance    0.072
set rail_end_macro_gap    0.2

# ============================================================================
# Clock tree
# ============================================================================

# The engine gate at the root: the root buffer drives it and the free-branch
# buffer, the gate drives the trunk, and the enable register stands beside
# it. The free-branch buffer drives the control unit's gates and one buffer
# for the free registers in each tap region.
set engine_gate            u_engine_gate.u_icg
set engine_gate_master     ICGx8DC_ASAP7_75t_SL
set engine_enable          engine_active
set engine_free_master     BUFx12f_ASAP7_75t_SL
set engine_register_master BUFx8_ASAP7_75t_SL

# The free branch runs every cycle, so its branches, each about 200 ps early,
# share one delay chain ahead of the free-branch buffer
set engine_free_shared_delay 1

# Balance takes one HB4 for each 75 ps that a branch lacks, one HB2 for each
# 40 ps of the rest and a BUFx2 for each 16 ps left. An HB4 or HB2 leaks about
# a quarter of a BUFx2 for twice its delay or more, and each step is over its
# cell's delay, so that no branch overtakes the latest.
set clock_delay_cells {
    HB4xp67_ASAP7_75t_SL  75
    HB2xp67_ASAP7_75t_SL  40
    BUFx2_ASAP7_75t_SL    16
}

# The trees below the gates take a BUFx6f at their root, in place of 3.0's
# BUFx12f
set clock_tree_root_master BUFx6f_ASAP7_75t_SL

# ============================================================================
# Leakage recovery
# ============================================================================

# Threshold steps as master name endings, in this order, with the share of a
# cell's delay that its setup slack must hold over the floor before it is
# tried alone. Every SLVT cell is tried before any LVT cell, because a step
# from SLVT saves about six times the leakage of a step from LVT.
set leakage_steps {
    _ASAP7_75t_SL  _ASAP7_75t_L  0.20
    _ASAP7_75t_L   _ASAP7_75t_R  0.28
}

# Each step swaps in rounds the cells with at least this much setup slack
# at SS, so that the paths with most slack are served first
set leakage_round_slack_ps {200 150 110}

# A swap may take the setup slack at SS, or the hold slack at FF and TT, of
# an endpoint down to its floor; one already under its floor keeps its slack
set leakage_setup_floor_ps 10.0
set leakage_hold_floor_ps  10.0

# Timed rounds that take swaps back near an endpoint under its floor
set leakage_revert_rounds  10
