# ============================================================================
# leakage_footprint.tcl - threshold step onto a larger cell
# ============================================================================
# The step takes each x2 LVT cell to the x3 RVT cell of its kind, whose
# outline and pins differ, so no wire would land on the new pins.
# The check fails with: footprint of

set leakage_steps {
    x2_ASAP7_75t_L  x3_ASAP7_75t_R  0.28
}
