# ============================================================================
# clock_limits_tight.tcl - clock limits that no routed tree can meet
# ============================================================================
# No clk sink is reached within 100 ps of the pin, and no tree of this size
# holds its skew within 5 ps.
# The check fails with: insertion

set max_insertion_ps 100.0
set max_skew_ps      5.0
