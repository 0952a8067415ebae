# ============================================================================
# clock_no_free_branch.tcl - an engine gate that every clk sink lies behind
# ============================================================================
# The root buffer stands in for the engine gate, so no sink is left on a free
# branch, as if the free branch had been lost.
# The check fails with: no sink on the free branch

set engine_gate clock_root
